===================================
Run 31: spare cells, a placed trial
===================================

Release 1.2 puts 40 groups of spare cells into the layout (see the specification, section
Floorplan and clocking). ``flow/spare_cells.tcl`` adds them after the first global placement and
ahead of the scan stitching, when the flow's setting ``TCON_SPARES`` is 1. It is 0 by default,
so that ``make`` still builds release 1.1's layout: with it at 0 the placed DEF, the scan chain
report, the routed DEF, netlist and SPEF came out byte for byte as in run 26.

Run 31 is ``make -f flow/flow.mk place NUM_CORES=4 TCON_SPARES=1`` in a build folder of its own,
from run 26's netlist, followed by the floorplan check, the placed-design gate, the placed
netlist's equivalence proofs, the sign-off's early checks and the rest of the flow to the routed
layout (``make final``). The GDS with seal ring and fill and the sign-off were not run.

The script built 564 cells in 40 groups, 9,326 um2: 84 scan flops (80 on ``clk``, 4 on
``vid_clk`` in the two south-channel groups by the video pads), 80 each of inverters, NAND2 and
NOR2, and 40 each of AND2, OR2, 2:1 multiplexers, buffers and low and high ties. The group centres
landed 1.9 to 4.9 um from their targets, and the farthest cell of a group lies 23 um from its
centre, within two to four rows. The spare flops became leaves of the two trees (5,091 sinks on
``clk``, 425 on ``vid_clk``) and links of the chains::

    check_floorplan: flops on chains: ok (5637 of 5637 scan flops)
    check_floorplan: 0 failed
    gate: PASSED

Both equivalence proofs of the placed netlist passed with the spare flops present (5,619
registers in the synthesized netlist, 5,720 in the placed one, registers not paired one to one),
and the early checks passed the lock, constrained, exceptions and sdc checks.

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Figure
     - Run 26 (no spares)
     - Run 31 (spares)
   * - Placed utilization
     - 57.0%
     - 57.3%
   * - Standard-cell area at placement (um2)
     - 695,401
     - 705,306
   * - Placed WNS / TNS, slow (ns)
     - -1.860 / -9.276
     - -1.852 / -9.258
   * - Chain lengths, spread
     - 693 to 695, 0.29%
     - 704 to 705, 0.14%
   * - Lockup latches
     - 17
     - 17
   * - Routed wire (um)
     - 2,929,399
     - 3,021,305
   * - ECO stage, setup / hold after (ns)
     - +1.338 / +0.091
     - +1.259 / +0.130
   * - Router violations
     - 0
     - 0

The routed wire grew by 3.1%, which was not broken down. The heads of chains 0 and 1 are now
spare ``vid_clk`` flops, the nearest to those scan-in pads, so an ECO that uses them changes a
chain's head. Measured with spares, the freeze-area script asks for a core 1749.6 um wide
against the fixed 1747.2 um; the freeze rule counts the freeze netlist only, which has no
spares, and the placed utilization stays under the 60% limit.

After run 32, the sign-off's slack, electrical and clocks checks (``--only
slack,electrical,clocks``) were run on this layout: 105 of 105, 46 of 46 and 70 of 70 items
passed, with +0.265 ns of setup and +0.136 ns of hold (run 26: +1.092 and +0.087). The worst setup
path is the bound on ``rst_n`` into the ``vid_clk`` reset synchronizer's scan bypass
(``u_vid_pix_reset.u_bypass``), 8.333 ns by ``set_max_delay``, which the spares' placement
lengthened. It was not looked into further.
