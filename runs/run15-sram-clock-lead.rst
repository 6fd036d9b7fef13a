===================================
Run 15: SRAM clock lead at the tree
===================================

On run 11, 4 of the 11 macros led their read data flops by less than the
planned 0.5 ns on the routed chip (0.177 ns at coef_ram0). The clock tree hook
stops climbing the register tree for a macro's clock gate once the placement
estimate shows a lead of 0.4 ns. The tree log of run 11 gave coef_ram0 0.424 ns
at that point, three levels up::

    SRAM clock: u_core.u_solver.u_coef_ram0.g_512x64.u_macro at 1.500 ns, capture flops from 1.924 ns, lead 0.424 ns, 3 levels up on clknet_8_4_0__00529_

After routing its capture flops were clocked 0.34 ns earlier than that estimate,
and the lead fell to 0.177 ns. The leads of the other macros moved by 0.11 ns at most.

The hook now climbs until the estimate reaches 0.6 ns. The run took run 11's
placed database through the clock tree, routing, the ECO stage and the finish
stage in a flow variant of its own (``lead``), and was judged by the sign-off's
slack, electrical and clocks checks (``-D layout_variant=lead --only
slack,electrical,clocks``) and by the SRAM clock and hold-buffer scripts.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 11
     - Run 15
   * - Smallest lead on the routed chip (ns)
     - 0.177 (coef_ram0)
     - 0.588 (coef_ram1)
   * - Macros under 0.5 ns
     - 4 of 11
     - 0 of 11
   * - Largest lead (ns)
     - 0.635
     - 1.298 (coef_ram0, seven levels up)
   * - Setup, sign-off (ns)
     - +0.848
     - +0.797
   * - Hold, sign-off, fast (ns)
     - +0.124
     - +0.114
   * - Hold buffers, share of cell area
     - 0.82%
     - 0.83%
   * - ECO stage
     - nothing to repair
     - nothing to repair (setup +1.273 ns, hold +0.092 ns in its view)

The levels of the tree are coarse, so coef_ram0 now leads by 1.3 ns. Its
address and data inputs still meet setup, and the worst setup path of run 15
lies in the register block (``u_regs.host_table[0]`` to ``u_regs.bus_rdata[13]``),
away from the macros. The rest of the sign-off was not run on this variant; the
change goes into the next whole run from a clean checkout.
