=====================================================================
Runs 21 and 22: SPI receive fence, tri-state TDO and the panel path
=====================================================================

Both runs lay out the release 1.1 netlist (38,976 cells at synthesis, 5,606 registers), which
adds the TDO pad enable to release 1.0, with the SPI inputs timed from the falling SCLK edge.
They differ only in the panel path. Run 21 keeps release 1.0's arrangement, with the panel RAM
at the west end of the upper pixel row (``TCON_PANEL_EAST=0``). Run 22 lays the panel path out
along the data flow: the panel RAM at the east end of that row next to the recip RAM, the field
RAM at the west end, and the 13 panel output registers, with the ``pnl_data`` scan
multiplexers, fixed at the core's east edge level with their pads. The outline, the rows and the
10 um halos are unchanged. Each run went from the netlist to the finished layout in about a
minute with 6 threads.

SPI receive logic
=================

Against the falling SCLK edge, ``spi_mosi`` has 5 ns from the pad to the shift, command and
address registers. In the layout of release 1.0 those registers stood about 1.7 mm south of the
SPI pads, beside the register bus. Both runs fence every ``spi_sclk`` register and the logic that
feeds only them (478 cells, 140 registers, 11,897 um2) in the north channel next to the SPI
pads, at 50% of its rows (x 1072.9 to 1557.1 um, y 2060.1 to 2109.2 um). The placer kept them
there, and the sign-off's func mode at the slow corner gave in run 22::

    slack max setup     1.434287  u_core.u_spi_port.address[15]$_DFFE_PN0P_/D     spi_mosi
    slack max recovery  2.561151  u_core.u_spi_port.shift_in[7]$_DFF_PN0_/RESET_B  spi_cs_n

The first layouts of both runs missed hold in shift and capture by up to 0.40 ns (slow corner,
``spi_mosi`` to ``address[0]``): the tester launches these inputs on the rising edge, and the
logic now stands by the pads, behind the whole ``spi_sclk`` tree. The flow's constraints now add
the SPI inputs' hold against the rising edge, and the repair met it (+0.278 ns at the fast corner
in shift). The ECO stage's third round stopped the router's repair with an internal error in both
runs, after the second round had been taken back, so the stage now runs two rounds.

Panel path
==========

The figures come from ``make -f flow/flow.mk panel-path`` on each routed layout with the
sign-off's parasitics of that layout, and from the sign-off's slack, electrical and clocks checks
(``--only slack,electrical,clocks``) and power check (``--only power``, functional workload).
Wire lengths count every branch of a net.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Figure
     - Run 21 (panel RAM west)
     - Run 22 (along the data flow)
   * - Panel RAM centre, x (um)
     - 887.5
     - 1580.7
   * - Panel FIFO registers, mean x (um)
     - 604.8
     - 2010.8
   * - Output registers, x (um)
     - 2047.4 to 2098.1
     - 2093.8 to 2098.8
   * - Wire into the panel RAM's 76 pins (um)
     - 21,535
     - 29,489
   * - Wire from the FIFO's read side to the output registers (um)
     - 47,964 (longest net 1,411)
     - 37,338 (longest net 663)
   * - Wire from the output registers to the pad cells (um)
     - 4,638 (longest net 916)
     - 1,800 (longest net 58)
   * - Worst setup into the panel RAM, slow (ns)
     - +3.444
     - +3.103
   * - Worst setup out of the panel RAM, slow (ns)
     - +1.344
     - +1.554
   * - Data minus ``pnl_clk`` arrival, spread, slow / fast (ns)
     - 2.187 / 0.877
     - 0.161 / 0.069
   * - Worst panel output setup, slow (ns)
     - +1.061 (``pnl_de``)
     - +1.717 (``pnl_data[2]``)
   * - Worst panel output hold, fast (ns)
     - +0.415 (``pnl_data[4]``)
     - +0.942 (``pnl_field[0]``)
   * - Worst setup of the chip, sign-off (ns)
     - +1.061
     - +0.766
   * - Worst hold of the chip, sign-off, fast (ns)
     - +0.104
     - +0.110
   * - Total routed wire (um)
     - 3,031,799
     - 2,937,516
   * - Functional power, typical (mW)
     - 45.44
     - 45.23

The data spread is the range, over ``pnl_data``, ``pnl_field``, ``pnl_de`` and the syncs, of each
output's clock-to-pad delay less that of ``pnl_clk``, both from the ``vid_clk`` pin.

In run 21 the compensated pixel crosses the core twice: west into the panel RAM and FIFO, east
again to the output registers, which the placer spread over the east end channel up to 60 um
from the core edge. The timing signals (``pnl_de``, the syncs, ``pnl_field``) then run up to
1.1 mm from their registers to their pads, and the outputs leave 2.2 ns apart at the slow corner.
In run 22 the FIFO stands in the east end channel between the panel RAM and the output
registers, each register is at most 58 um of wire from its pad, and the outputs leave within
0.16 ns of each other. The panel's hold margin at the fast corner doubles.

The wire into the panel RAM grows, because its data pins carry the host's write data from the
register block, which run 22 reaches farther east. The chip's worst setup path in run 22 is not
on the panel path: it is the recovery of ``u_zone_stats.frame_active`` from the pixel-path reset
synchronizer through 40 repair buffers (+0.766 ns), while run 21's worst is
``u_solver_reset.stage2`` into the solver's MAC (+1.061 ns, recovery). Both meet timing.

Run 22 is kept. It gives 3.1% less total wire, 0.2 mW (0.4%) less functional power, under a tenth of the output spread at
both corners, and a better setup and hold margin on every panel output, at the cost of 0.30 ns of
worst setup slack on a reset path that meets timing with 0.77 ns to spare. The panel outputs are
what the board sees, and their margins are what the board designer relies on, so the figures of
the panel path decide.

Not checked
===========

Neither run was taken through DRC, LVS, IR or the rest of the sign-off; the layout of run 22 is
rebuilt byte for byte by ``make signoff`` (routed DEF compared), which runs every check on it.
Every capacitance item of the electrical check fails in both runs on the TDO pad alone (10.35 pF
against the 10 pF that its tables reach), which ``signoff/pending`` lists as a tool row.
