========================================
Run 26: TDO board load within its tables
========================================

Runs 23 to 25 ended with every capacitance item of the electrical check failing on the TDO pad
alone::

    fail capacitance/func/slow_1p08V_125C: 1 pins over; worst u_pad_jtag_tdo.u_cell/pad 1.035e+04 fF (at most 1e+04)

The count was right. The pad's own 0.35 pF is load that its driver sees, and the kit
characterises ``sg13g2_IOPadTriOut30mA``, like its other tri-state pads, for 10 pF in all. The
specification's limits had given TDO the 10 pF board load of the plain output pads, whose tables
reach 30 pF. They now give ``jtag_tdo`` 9.5 pF in every mode, and ``constraints/io.sdc`` loads it
so. The ``tool:`` row, its stand-in check and that check's two bad-input cases are gone.

Run 26 is ``make gds THREADS=8`` in the main build after that change. Synthesis gave the same
netlist byte for byte, and the layout flow started again from it, since the constraints are among
its inputs. The placer is timing driven, so the changed load on one output moved nearly every
cell a little: of the 30,213 synthesized cells that keep their name through the flow, 686 stayed
where they were, half moved less than 4.8 um and 90% less than 12.1 um. The pads, the SRAMs, the
fences and the scan chains' make-up are unchanged. The flow and its ECO stage took about two
minutes, and the GDS with seal ring and fill 16 more. The ECO stage found four pins near their
limits and repaired them::

    eco: before: worst setup 1.347 ns, hold 0.091 ns (slow setup 1.35 hold 0.18, fast setup 2.98 hold 0.09); 4 pins over or near limits
    eco: after: worst setup 1.338 ns, hold 0.091 ns (slow setup 1.34 hold 0.18, fast setup 2.94 hold 0.09); 0 pins over or near limits

The sign-off's slack, electrical and clocks checks (``--only slack,electrical,clocks``) then
passed every item, the capacitance items among them::

    PASS  electrical   46 of 46 items passed, 134 s
    PASS  slack        105 of 105 items passed, 134 s
    PASS  clocks       70 of 70 items passed, 339 s

The TDO pad now sees 9.85 pF at the slow corner and 9.83 pF at the typical one. The worst setup
path is now ``led_blank`` to ``led_data[3]`` in the clk domain (+1.092 ns). The pixel-path reset
recovery path that was worst in run 22 (+0.766 ns) is no longer among the worst: the pixel-path
reset synchronizer keeps +2.163 ns of recovery. The worst hold is a scan-data path into the
compensation shift register at the fast corner (+0.087 ns). The record in ``runs/signoff.csv``
was written again from this layout with ``--record``, because setup moved by more than the record
check's 2% of the period.

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Figure
     - Run 22 (TDO 10 pF)
     - Run 26 (TDO 9.5 pF)
   * - Cells at synthesis
     - 38,945
     - 38,945 (same netlist)
   * - Setup, worst of five modes, slow (ns)
     - +0.766
     - +1.092
   * - Hold, fast (ns)
     - +0.110
     - +0.087
   * - Electrical items
     - 31 of 46
     - 46 of 46
   * - Load on the TDO pad, slow (pF)
     - 10.35
     - 9.85
   * - TDO pad delay, slow (ns)
     - 4.546
     - 4.487
   * - TDO against the next rising TCK edge at 20 MHz (ns)
     - -1.991
     - -1.966
   * - Panel outputs' spread against ``pnl_clk``, slow / fast (ns)
     - 0.161 / 0.069
     - 0.181 / 0.069
   * - Standard-cell area (um2)
     - 721,380
     - 722,430
   * - Routed wire (um)
     - 2,937,517
     - 2,926,600
   * - Power in the MBIST window, typical (mW)
     - 75.11
     - 74.93
   * - Scan chains, lockup latches
     - 693 to 695, 17
     - 693 to 695, 17

The run 26 figures come from the sign-off runs named above and the record run, the panel figures
from ``make -f flow/flow.mk panel-path`` with the sign-off's parasitics, and the TDO delay from
``scripts/tdo_path.tcl``. The whole sign-off of this layout is run 27.
