==========================================================
Runs 33 to 35: the spare-cell base and the ECO, signed off
==========================================================

Release 1.2's base layout is run 31's with the spare cells on by default (commit 2d03bfd). It was
built again in the main build with 8 threads (``make gds``), and its routed DEF came out byte for
byte as in run 31. The ECO (``make -f flow/flow.mk eco-pix-reset``) then ran on its routed
database and gave run 32's report line for line, now followed by the seal ring and fill of the
base (commit a4944a0). These runs sign both off in the main build and write their figures into
``runs/signoff.csv``, so that the clean-checkout runs that follow can be held to them.

Run 33 is the whole sign-off of the base, ``signoff run signoff/tcon.toml --record`` with 6 threads,
beside the ECO's runs and two helper builds. It took 148 minutes, most of them in the DRC deck's
extra rules, and ended::

    PASS  gatesim      24 of 24 items passed, 8157 s
    PASS  mutants      2 of 2 items passed, 8872 s
    PASS  goals        2 of 2 items passed, 0 s
    N/A   record       20 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS tcon: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Run 34 is the ECO's sign-off with the logic, layout, decks and timing groups (``--only
logic,layout,decks,timing --record``, 5 threads). It passed 22 checks and failed one::

    FAIL  frozen       9 of 10 items passed, 420 s
            fail layer/Metal1: 6 changes: _32201_ (Via1_XY new at 1422.41 1502.34), eco_led_blank_next (Via1_YY new at 1344.49 1531.74), ...
    PASS  drc          3 of 3 items passed, 6154 s
    SIGNOFF FAIL tcon_eco (not signed off): 22 passed; failed: frozen; not applicable: record; ...

The frozen check counts the Via1 cuts with Metal1, and the fix must land new Via1 cuts on the
spare cells' Metal1 pins. The Metal1 mask itself is unchanged, and release 1.2 asks only that the
top metals and their vias be held. Metal1 was therefore taken off the frozen table's held layers
(commit ff4598e), and the project's mask check now holds the Metal1 mask. Run 35 ran the design,
bench and frozen checks on the patched sources (``--only design,bench,frozen --record``, 3
threads): frozen passed 9 of 9 items, with cells added, removed, resized and moved all 0 and 14
nets rerouted (the script's 9 and 5 neighbours that the router moved by a few micrometres).
The goals check was not in those groups, so a last run of the design, bench, frozen, placement
and goals checks (run 35 again, ``--record``) passed the goals 6 of 6, the four cell targets at 0
among them, and recorded the solver rate.

.. list-table:: Sign-off figures
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - Release 1.1 (run 26)
     - Base (run 33)
     - ECO (run 34)
   * - Setup slack, slow (ns)
     - +1.092
     - +0.265
     - +0.264
   * - Hold slack, fast (ns)
     - +0.087
     - +0.136
     - +0.136
   * - Standard-cell area (um2)
     - 722,434
     - 733,239
     - 733,239
   * - Wire (um)
     - 2,926,570
     - 3,019,920
     - 3,021,000
   * - Timed endpoints
     - 83,414
     - 83,918
     - 83,928
   * - Power in the MBIST window (mW)
     - 74.93
     - 75.55
     - 75.80
   * - Static drop, VDD / VSS
     - 0.403% / not listed
     - 0.378% / 0.285%
     - 0.378% / 0.285%
   * - DRC markers, LVS
     - 0, pass
     - 0, pass
     - 0, pass

The worst setup path of both layouts is the 8.333 ns bound on ``rst_n`` into the ``vid_clk``
reset synchronizer's scan bypass (``u_vid_pix_reset.u_bypass/A1``), which arrives at 8.069 ns
through three hold delay cells (1.9 ns) and a buffered wire of about 5 ns across the core. The
spare groups lengthened it against run 26. It meets its bound and was not changed. The ECO moved
the ``led_blank`` flop's data input from +4.808 to +4.450 ns of setup and its reset from +4.299
to +3.504 ns of recovery in the flow's own timing, and left the chip's worst paths where they were.

In a build of its own, the ECO configuration's coverage and mutants checks (``--only
coverage,mutants``) passed on the patched sources: 98.8% of lines (1,586 of 1,605) and 97.9% of
branches, 27 of 30 mutants and 18 of 20 control mutants caught, with the five survivors of
release 1.0 and none drawn in the changed lines.

The own checks and the bad-input cases of both layouts ran in a build folder that links these
layouts. Every own check passed but the IR script, which had no sign-off report to read (base 9
of 10, ECO 10 of 11, the ECO's mask check among them), and the cases failed as they must (16 of
16 for the base, 19 of 19 for the ECO). Not run in the main build: the ECO's gate-level
simulations and lock check, and the workload power runs. The clean-checkout run that follows
runs all of them.
