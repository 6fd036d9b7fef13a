=====================
Run 6: repair margins
=====================

Run 5 reached the GDS and the sign-off slack check read +1.112 ns setup and +0.051 ns hold,
but the electrical check failed on one pin::

    u_core.u_solver.u_coef_ram1.dout[52]$_DFF_P_/Q  316.8 fF  (limit 300 fF), every mode at slow

The routed wire of that read-data net came out longer than the global-route estimate that
repair had met, and the hold margin at the SRAM inputs lost 0.05 to 0.06 ns of its 0.1 ns in
routing. Repair now keeps 20% of capacitance and slew in hand and a hold margin of 0.15 ns, and
the whole flow was rerun from placement (2 min from placement to GDS before fill).

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 5
     - Run 6
   * - Setup slack, sign-off (ns)
     - +1.112
     - +0.912
   * - Hold slack, sign-off (ns)
     - +0.051
     - +0.087
   * - Electrical
     - 1 pin over capacitance
     - pass
   * - Hold cells
     - not measured
     - 445 (5,333 um2, 0.71% of standard-cell area)

The worst setup path of run 6 is ``u_core.u_solver.busy`` to ``u_mac.operand[2][9]``, and the
worst hold path ``u_target.issued[1]`` to the address of ``u_stats_ram1`` at the fast corner.
