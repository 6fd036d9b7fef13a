====================================================
Runs 23 to 25: release 1.1 from clean checkouts
====================================================

Run 23 is ``make signoff THREADS=8`` from a fresh clone of commit fae4e14 with ``build/`` linked
to an empty folder. It synthesized, laid out and finished the chip, wrote the views, and ran the
whole sign-off, the functional workload's power run, the own checks and the bad-input cases. Its
routed DEF is byte for byte that of run 22 and of the main build that wrote ``runs/signoff.csv``,
so the record check passed all 22 items.

The whole sign-off ended::

    OPEN  electrical   31 of 46 items passed, 1588 s
    PASS  slack        105 of 105 items passed, 1589 s
    PASS  drc          3 of 3 items passed, 3081 s
    PASS  lvs          28 of 28 items passed, 1986 s
    PASS  mutants      2 of 2 items passed, 3277 s
    SIGNOFF OPEN tcon (not signed off): 28 passed; open: electrical; not applicable: lock, frozen, rebuilt, levels, faults

The open electrical items are the 15 capacitance items, each failing on the TDO pad alone::

    fail capacitance/func/slow_1p08V_125C: 1 pins over; worst u_pad_jtag_tdo.u_cell/pad 1.035e+04 fF (at most 1e+04)

They stand on the ``tool:`` row of ``signoff/pending``, and the own check that stands in for
them passed::

    tdo_pad_load: capacitance/func/slow_1p08V_125C: load 10346.6 fF = board 10000.0 fF + pad pin 346.6 fF; tables reach 10000.0 fF
    tdo_pad_load: PASS, 15 items over on the TDO pad's own capacitance alone

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 1.0 (run 19)
     - Release 1.1 (run 23)
   * - Cells at synthesis (sign-off count)
     - 38,970
     - 38,945
   * - Setup, worst of five modes (ns)
     - +0.981
     - +0.766
   * - Hold, fast (ns)
     - +0.127
     - +0.110
   * - Electrical items
     - 46 of 46
     - 31 of 46 (TDO pad, open)
   * - Clock-pin slew at typical (ps)
     - 62
     - 59
   * - Standard-cell area (um2)
     - 724,579
     - 721,380
   * - Routed wire (um)
     - 2,711,590
     - 2,937,517
   * - Power, MBIST / functional (mW)
     - 74.69 / 44.81
     - 75.11 / 45.23
   * - Static IR drop at 1.25 times MBIST power
     - 0.46%
     - 0.458%
   * - Coverage, lines / branches
     - 98.6% / 96.1%
     - 98.8% / 97.9%
   * - Mutants caught, all / control
     - 27 of 30 / 18 of 20
     - 27 of 30 / 18 of 20
   * - Testbench, 12 runs (s)
     - 30.9
     - 29.3
   * - Scan chains, lockup latches
     - 693 to 695, 21
     - 693 to 695, 17

The routed wire grew by 8%, most of it between the register block and the SPI fence in the north
channel and on the host's write data to the panel RAM, which now stands at the east end of its
row. The surviving mutants are release 1.0's (4, 5, 22, 109 and 112).

The own checks passed 11 of 11. The MBIST simulation of the routed netlist read DONE 46.7 us after
START with every macro clean, reported the stuck cell of each macro in turn, and judged TDO in
every TAP state::

    mbist: TDO z in Test-Logic-Reset 2, Run-Test/Idle 12, Pause-IR 3, Pause-DR 7, other states 56, jtag_trst_n low 1; driven in Shift-IR 8, ...

The scan shift simulation shifted every chain through with TDO at high impedance, and the
four-state reset simulation found TDO exactly Z at all 18,577 samples of each run.

The bad-input cases passed 17 of 18. The floorplan chain-balance case could not make its bad
input::

    make_cases: chain 1 has no direct scan link after u_core.u_vid_in.data_q\[8\]$_DFF_PN0_

Its generator took the 20 flops after the head of chain 1, and in this layout chain 1 passes a
lockup latch right after its head. The check was not at fault. Commit 3e92a35 makes the generator
take the first 20 directly linked flops of the chain; on run 23's placed DEF the check then fails
as it must (715 and 673 flops, 5.87%).

Run 24 is ``signoff run signoff/tcon.toml --release`` on run 23's build, with 7 threads beside
run 25. It took 55 minutes and ended::

    FAIL  electrical   31 of 46 items passed, 2277 s
    SIGNOFF FAIL tcon (not signed off): 28 passed; failed: electrical; not applicable: lock, frozen, rebuilt, levels, faults

Every other check passed, as in run 23, and the record check held all 22 figures. Under the
release bars an open item fails, so the TDO pad's ``tool:`` row fails the release run, and
release 1.1 is not signed off. The release run leaves out the kit's extra DRC rules for a design
of over 10,000 cells; run 23 ran them, with no marker.

Run 25 is ``make signoff THREADS=8`` from a fresh clone of commit 3e92a35, release 1.1, run
beside run 24 in 103 minutes. Its routed DEF is byte for byte run 23's, and every figure of its
whole sign-off equals run 23's but the testbench time (32.9 s under the load of run 24). It
ended ``SIGNOFF OPEN`` with 28 checks passed and electrical open on the same tool row, and the
functional workload's power run gave 45.23 mW again. Its own checks passed 11 of 11 and its
bad-input cases 18 of 18::

    cases: floorplan-chain-balance: build/cases/floorplan-chain-balance/placed.def: expected failure seen (exit 2, 2 s)
    cases: missed: none; 45 s in all
    18 passed, 0 failed

No release run was made on run 25's build. Its layout, netlists and sign-off figures are those of
run 23, on whose build run 24 was made, and the commits differ only in a bad-input generator.

A CI run (``.ci/run`` with an empty HOME, 4 threads) on a fresh clone of fae4e14 passed its
bench (595 s) and function step with coverage and mutants (1,986 s). Its layout steps failed
there only because that run set ``BUILD`` to a folder of its own, which the synthesis rules
honour and the layout flow does not; repeated in the same clone with the default build folder,
synthesis, placement, the placed-design gate, the floorplan check, the placed netlist, both
equivalence proofs and the early checks passed in 3 minutes.
