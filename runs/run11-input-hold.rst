==============================
Run 11: video input hold guard
==============================

With the video budgets counted from the ``vid_clk`` pad edge, the tree's latency counts against
hold on the inputs, and runs 9 and 10 each left one input short at the fast corner after
routing::

    fail hold/func/fast_1p32V_m40C: -0.016827 ns, vid_data[23] to u_core.u_vid_in.data_q[23]$_DFF_PN0_/D (run 9)
    fail hold/func/fast_1p32V_m40C: -0.010639 ns, vid_data[9] to u_core.u_vid_in.data_q[9]$_DFF_PN0_/D (run 10)

Repair met these paths against its 0.15 ns margin at global route, and detailed routing took the
rest. The flow's constraints now repair the video inputs against a minimum input delay of
-0.15 ns; the sign-off constraints keep 0 ns.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 10
     - Run 11
   * - Hold slack, sign-off (ns)
     - -0.011
     - +0.124
   * - Setup slack, sign-off (ns)
     - about +0.9
     - +0.848
   * - Hold buffers (um2, share)
     - not measured
     - 6,227, 0.82%

No ECO on the routed database was needed for this run. The ECO stage itself is not written yet.
