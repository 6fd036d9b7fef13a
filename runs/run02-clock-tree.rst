=======================================
Run 2: clock tree depth and SRAM clocks
=======================================

A trial tree on ``clk`` was 51 levels deep, with 3.5 to 4.3 ns of insertion delay and 1,752
buffers. The tree builder took the repeater distance of 150 um as a spacing for repeaters on
every branch (CTS-0916). Trials at the clock-tree stage, each about 13 s:

.. list-table::
   :header-rows: 1

   * - Tree settings (clusters of 8)
     - Levels
     - Buffers on clk
     - Register spread clk / vid_clk (ns)
   * - distance 150 um, skew 0.15 ns
     - 51
     - 1,752
     - 0.24 / 0.24
   * - skew 0.25 ns
     - 16
     - 897
     - 0.18 / 0.24
   * - none
     - 11
     - 937
     - 0.26 / 0.18
   * - skew 0.25 ns, distance 400 um
     - 23
     - 942
     - 0.34 / 0.21
   * - skew 0.2 ns, SRAM gates detached (kept)
     - 14
     - 884
     - 0.19 / 0.24

The same trial clocked the SRAMs -0.07 to +0.12 ns against their read-data flops, where the
read budget wants the macro about 0.5 ns early. The SRAM clock gates now come off the clock
before the tree, so the builder neither balances them nor pads delay in front of them. After the
tree each gate is hung back on the register tree above its earliest read-data flop, one level
at a time, until the macro leads by at least 0.4 ns. The leads were 0.41 to 0.53 ns after the
tree and 0.36 to 0.53 ns after extraction.
