=====================================================
Runs 19 and 20: clean checkout, sign-off and release
=====================================================

Run 19 is ``make signoff THREADS=8`` in a fresh clone of commit 56a3e00, with ``build/`` linked
to an empty folder. It synthesized the RTL of the second freeze, built the layout to the GDS and
the hand-off views, ran the whole sign-off, the functional workload's power run, the own checks
and the bad-input cases. Its routed DEF is byte for byte that of run 18. The whole sign-off
ended::

    PASS  drc          3 of 3 items passed, 3348 s
    PASS  gatesim      24 of 24 items passed, 3449 s
    PASS  mutants      2 of 2 items passed, 3785 s
    PASS  goals        2 of 2 items passed, 0 s
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS tcon: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

Lock is not applicable because a clone has no locked copy beside it to compare with; the limits
file in the clone is the locked one (``signoff lock`` passed in the working copy).

Run 20 is ``signoff run signoff/tcon.toml --release --out build/signoff/tcon.release -j 6`` on
run 19's build, started once run 19's layout and views were built and run beside the rest of
run 19. It gave the same figures and ended::

    PASS  mutants      2 of 2 items passed, 3916 s
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS tcon: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

As for a release of over 10,000 cells, run 20 left out the kit's extra DRC rules, which run 19
ran with no marker.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 16 (four lanes)
     - Runs 19 and 20
   * - Verdict
     - SIGNOFF OPEN (top layer)
     - SIGNOFF PASS
   * - Setup, sign-off (ns)
     - +0.797
     - +0.981
   * - Hold, sign-off, fast (ns)
     - +0.114
     - +0.127
   * - Power, MBIST window (mW)
     - 74.77
     - 74.69
   * - Static drop at that power, VDD
     - 0.359%
     - 0.368%
   * - Solver cycles a colour (goal)
     - 7,229 (7,232)
     - 13,352 (13,376)
   * - Coverage, lines and branches
     - 98.6%, 95.8%
     - 98.6%, 96.1%
   * - Mutants caught, all and control
     - 27 of 30, 16 of 20
     - 27 of 30, 18 of 20
   * - Die area (um2)
     - 6,170,256
     - 6,091,024

Run 20 drew the same mutants as run 16, since the draw follows each expression's own text.
Mutants 98 and 111 are now caught (by the overrun and mbist runs), and the five survivors, 4, 5
and 22 over all modules and 109 and 112 in control logic, are those that the record of run 16's
survivors argues equivalent, without a proof.

After the whole sign-off, run 19's functional workload run gave 44.81 mW (power and ir passed),
its own checks passed 10 of 10 (scan shift through all eight chains, MBIST through the TAP,
the four-state reset simulation, floorplan and chains, hold buffers at 0.68%, SRAM clock leads
from 0.562 ns, all 46,339 routed signal nets on Metal1 to Metal5, TopMetal2 spacing, the
clock-slew limit and the static drop of 0.46% at 1.25 times the MBIST power), and every own check
failed its bad input (16 of 16 cases). ``make signoff`` took 102 minutes with run 20 and a CI run
beside it, and exited 0.
