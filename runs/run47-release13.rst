=======================================================
Run 47: release 1.3, one layout from the mended RTL
=======================================================

Run 47 builds and signs off release 1.3. Two faults of release 1.2's RTL were found by tests at
the chip's pins, and both need RTL changes:

* A complete field whose next VSYNC follows its last pixel within about 8 pixel clocks was not
  solved. ``frame_ctrl`` decided the solve request in the cycle of the accepted VSYNC from the
  region's STATS_VALID bit, which ``zone_stats`` sets only when the last segment of zone row 7 has
  passed its RAM reads, the two-stage multiply and the posted write. The VSYNC word follows the
  pixels through the same FIFO, so with a short gap the bit was still clear. The same VSYNC also
  loaded the next ZONE_SIZE while the field's last pixels were still in ``degamma``, and
  ``zone_stats`` compared them against it: a size change with a short gap left the finished
  field's STATS_VALID bit clear for good.
* The TAP updated its instruction, ``scan_mode`` and the MBIST START and STOP_REQ pulses on the
  rising TCK edge that leaves Update-IR or Update-DR, so a TCK stopped low in the update state
  updated nothing.

The mends (commit bb6007d): a complete field whose bit is still clear at the VSYNC now waits for
it and then requests its solve, and a field short of zone row 8 is not solved, as before. The
zone-segment and zone-row ends are computed in ``frame_ctrl`` with the field's own sizes and
travel with each pixel through ``degamma``, in place of the compare in ``zone_stats``. The TAP
updates the instruction and ``scan_mode`` on the falling TCK edge in Test-Logic-Reset or
Update-IR, and forms START and STOP_REQ on the falling edge in Update-DR, each for one TCK period.
The pixel-reset LED blank, release 1.2's metal fix, moved from ``eco/`` into the RTL and the
testbench (commit 81a0668).

The testbench's new ``gaps`` test (commit b3bf379; since commit 660968a it runs as ``+test=gaps
+then=spi``) ends fields 2 to 8 pixel clocks before their next VSYNC, writes a new ZONE_SIZE into a field with
a gap of 2, and updates the TAP with TCK stopped low in Update-DR and Update-IR. On release 1.2's
RTL with the blank patch applied it failed with 351 errors: every gap from 2 to 8 left its colour
unsolved (``STATUS 0101 ... SOLVER_BUSY 0, STATS_VALID 000001``), the size change left the bit
clear (``STATUS.STATS_VALID 111001, expected 111011``), MBIST did not start and scan mode was not
set. On the mended RTL it passes at 6.667, 8.333 and 10 ns, and every other run passes at 8.333 ns.

A new layout, not an ECO
========================

The base layout of release 1.2 holds 40 groups of spare cells, so a metal ECO was weighed first.
It was not chosen, for three reasons. The TAP change moves seven registers (the four instruction
bits, ``scan_mode``, START and STOP_REQ) to the falling TCK edge. The spare flops are rising-edge scan
flops in the chains, so each would need an inverted clock from a spare inverter on the TCK tree
and would leave its chain, and the TAP's flops are kept out of scan on purpose. The statistics
mend adds eight pipeline flops and a waiting flag in three units of the pixel path and takes two
compares out of ``zone_stats``, more than one spare group holds. And a second metal fix would
keep two configurations and a patched copy of the sources, while the RTL and the layout flow rebuild the chip from the
floorplan to the views in under half an hour. The new layout takes the pixel-reset fix into the
RTL as well, so release 1.3 has one configuration, ``tcon``, and the ECO's script
(``flow/eco_pix_reset.tcl``), patches (``eco/``), mask check and configuration
(``signoff/tcon_eco.toml``) stay in the tree, outside make and CI. They run at commit 6f29585.

The build
=========

A fresh clone of commit fd0df86 in ``/var/cache/tcon-r15``, with no ``build/`` link, ran::

    make views THREADS=8 BUILD=/var/cache/tcon-r15-build

into an empty build folder from 12:45 to 13:09 UTC: synthesis, floorplan, placement with the
spare cells, scan, the clock tree, routing, the ECO stage, the GDS with seal ring and fill, and
the views. The floorplan, constraints and flow settings are release 1.2's.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2 (base, run 33)
     - Release 1.3 (run 47)
   * - Cells at synthesis, logic cells
     - 38,945, 36,515
     - 38,773, 36,566
   * - Registers at synthesis
     - 5,606 (release 1.1 freeze)
     - 5,616
   * - Flow setup / hold after the ECO stage (flow mode)
     - (run 33's record)
     - +1.111 / +0.116 ns
   * - Scan chains
     - 704 to 705 flops, 17 lockups
     - 704 to 708 flops (0.56%), 5,647 flops, 17 lockups
   * - Placed utilization with spares
     - 57.3%
     - 57.2%
   * - Sign-off setup / hold
     - +0.265 / +0.136 ns
     - +0.544 / +0.112 ns

Before the sign-off, the gate-level benches ran on the routed netlist: MBIST through the TAP 14
of 14 (DONE 46.7 us after START, as before), scan shift 8 of 8 chains, and the four-state reset
bench 6 of 6. A sign-off run of the logic and timing groups passed its 13 checks, and one of the
layout and decks groups passed placement, macros, grid, routing, antenna, power, IR and LVS before
it was stopped for the whole run.

The whole sign-off
==================

The first whole run, started at 13:53 on commit b3bf379, was stopped after its design check
failed: ``fail bench/runs: 13 runs (at most 12)``. The new test had been listed as a thirteenth
run. Commit 570c1a9 ran it after ``+test=spi`` in one run, and a second whole run started at
14:00; it was stopped when the same run, tried beside it, failed with 34 panel errors (the gaps
test after another test; see the README's known weaknesses). Commit 660968a runs the gaps test
first and ``+test=spi`` after it, which passed, and the third whole run started at 14:14 on that
commit, on the same build, with ``--record`` because the new layout moves the recorded figures::

    signoff run signoff/tcon.toml -D build=/var/cache/tcon-r15-build --record \
      --out /var/cache/tcon-r15-build/signoff/tcon -j 11

It ran from 14:14 to 15:37 UTC (83 minutes) and passed::

    PASS  lvs          28 of 28 items passed, 2766 s
    PASS  bench        18 of 18 items passed, 3164 s
            note: the runs took 40 s in all; over 40 s makes gatesim and mutants slow
    PASS  coverage     3 of 3 items passed, 3200 s
    PASS  power        6 of 6 items passed, 3314 s
    PASS  gatesim      24 of 24 items passed, 3375 s
    PASS  ir           2 of 2 items passed, 3394 s
    PASS  rtl          7 of 7 items passed, 3407 s
    PASS  mutants      2 of 2 items passed, 3788 s
    PASS  drc          3 of 3 items passed, 4994 s
    PASS  goals        2 of 2 items passed, 0 s
    SIGNOFF PASS tcon: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

The record check does not apply to a run that records, and ``runs/signoff.csv`` now holds run
47's figures for ``tcon``:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2 (base, run 33)
     - Release 1.3 (run 47)
   * - Setup slack, slow corner
     - +0.265 ns (``rst_n`` into the ``vid_clk`` reset synchronizer's bypass)
     - +0.544 ns (``u_regs.host_table[0]`` to ``bus_rdata[11]``)
   * - Hold slack, fast corner
     - +0.136 ns
     - +0.112 ns
   * - Power in the MBIST window, typical corner
     - 75.55 mW
     - 75.89 mW
   * - Cell area (routed, without fill)
     - 733,239 um2
     - 731,181 um2
   * - Wire length
     - 3,019,920 um
     - 2,945,459 um
   * - Timed endpoints
     - 83,918
     - 84,048
   * - Solve cycles, bench cycles of the MBIST run
     - 13,352, 250,610
     - 13,352, 250,610

The gate-level check ran the 12 runs, ``+test=gaps +then=spi`` and ``+test=jtag +then=pixblank``
among them, on the synthesized and routed netlists from four initial states each. Coverage read
98.8% of lines and 97.9% of branches. The mutant draws caught 27 of 30 and 19 of 20; the survivors
are 4, 5 and 22 over all modules and 110 in control logic (``cycle_count`` never reset, release
1.0's survivor 109), all answered in "Run 16: answers to surviving mutants". DRC found no marker
with the kit's extra rules and density, and LVS matched 28 of 28.

Beside it, the functional workload's power run (``-D power_workload=test=workload -D
power_mode=func --only power,ir``, 3 threads) and then the bad-input cases
(``scripts/check_cases.sh``) ran, and the own checks (``scripts/own_checks.sh``) followed the
whole run. These are the steps of ``make signoff`` after ``make views``. They were run by hand, so
that the workload run and the cases could run beside the whole run, and because ``make signoff``
finishes the GDS again (about 40 minutes) on every call.

The workload run ended at 14:19 with 45.70 mW in its window (45.57 mW in release 1.2) and an IR
drop of 0.223%. It had been started at 13:53 on commit b3bf379, before the two testbench commits
that followed; those change only where the gaps test runs, and the workload run's own test is the
same. The bad-input cases then failed as they must, 19 of 19 in 90 s. The own checks passed 10 of
10 by 15:39: scan shift through all 8 chains, MBIST through the TAP 14 of 14 with DONE 46.7 us
after START, the reset bench with no unknown control output (TDO Z at all 18,576 samples), the
floorplan and chains (704 to 708 flops, 0.56%), hold buffers 0.68% of the cell area, the SRAM
clock lead (0.570 ns or more), all 45,824 routed nets on Metal1 to Metal5, TopMetal2 spacing
5.000 um worst, the clock slew rule, and the IR script at 0.4652% on VDD at 1.25 times the MBIST
power (94.86 mW).

Two faults planted by hand in the new logic ran with ``scripts/bench_faults.sh`` at 8.333 ns, from
a fault list outside the tree: the solve request that never waits (``solve_wait`` loaded with 0)
and the TAP's ``scan_mode`` and START registers on the rising TCK edge. The first attempt named
the run ``+test=gaps +then=spi``, which the script splits into two runs, so it judged a log that
did not exist and reported both as not caught; the ``test=gaps`` logs of that attempt show both
caught (``gap of 2 pixel clocks: colour 0 not solved``, 64 errors, and ``STATUS.MBIST_ACTIVE 0 with
TCK stopped low after Update-DR with START``, 10 errors). The second attempt, with the run
``+test=gaps``, reported both caught with the same lines (2 caught, 0 not caught).

CI (``.ci/run`` in a fresh clone of commit efbf18b, empty HOME and build folder, ``THREADS=8``)
passed all 11 steps in 3,495 s, the equivalence of the placed netlist and the early checks of
every mode among them, while the release run below shared the machine::

    ci: step times: function 2916 s, coverage 2911 s, mutants 1977 s, bench 3058 s, synth 10 s, place 75 s, place-gate 3 s, floorplan 2 s, placed-netlist 1 s, equivalence 18 s, early 328 s
    ci: failed steps: none
    11 passed, 0 failed

The release run followed from the project's checkout at commit 87257f1, on the same build::

    signoff run signoff/tcon.toml -D build=/var/cache/tcon-r15-build --release \
      --out /var/cache/tcon-r15-build/signoff/tcon.release -j 6

It ran from 16:12 to 17:48 UTC and passed, with the lock and record checks (the figures equal
those that the whole run recorded)::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  drc          3 of 3 items passed, 2662 s
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
    PASS  gatesim      24 of 24 items passed, 5514 s
    PASS  mutants      2 of 2 items passed, 5932 s
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS tcon: 30 passed; not applicable: frozen, rebuilt, levels, faults

The whole run, which ran the kit's extra rules, found no marker with them.

Not run: the testbench at other clock periods on the full run list, and the gate-level benches at
other periods. Release 1.3's layout was not timed at the
150 MHz grade's 6.667 ns.
