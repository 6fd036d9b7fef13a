===================================================
Run 45: release 1.2's layout at the 150 MHz grade
===================================================

Release 1.2's routed ECO layout (``eco_pix_reset/6_final.odb``) was timed with ``clk`` at
6.667 ns, to find what the 150 MHz grade must change. Nothing in the layout, the constraints, the
RTL or the flow settings was changed. The mode constraints were copied into the run's folder with
two settings changed (``clk_period`` in the clocks file and ``crossing_bound`` in the crossings
file, one substitution each, checked by the copy script). The same run at 8.333 ns is the
baseline. Each of func, mbist and tap was timed at slow (setup and hold) and at fast (hold) in a
layout-tool run of its own, on the release sign-off's parasitics of that corner
(``signoff/tcon_eco.release/parasitics`` in the main build, from run 40), with the kit's Liberty of the cells, pads and SRAMs::

    make grade-timing THREADS=4 GRADE_TIMING_SPEF_DIR=build/signoff/tcon_eco.release/parasitics

The twelve runs took 88 s on 4 threads, and a second run of the same command gave the same
tables. ``scripts/grade_constraints.py`` makes the constraints, ``scripts/grade_timing.tcl`` times one
mode and corner, and ``scripts/grade_classes.py`` classifies the paths and writes the tables. Paths are put in classes by their start and end instance
names, one class for each path.

Baseline
========

The 8.333 ns runs give the sign-off's figures back, within 2 ps at fast hold.

.. list-table::
   :header-rows: 1

   * - Figure
     - Sign-off of release 1.2
     - This run, 8.333 ns
     - This run, 6.667 ns
   * - Setup, slow (ns)
     - +0.264
     - +0.264
     - -1.923
   * - Hold, slow (ns)
     - +0.392
     - +0.392
     - +0.392
   * - Hold, fast (ns)
     - +0.136
     - +0.134
     - +0.134
   * - Failing endpoints, each of func, mbist and tap
     - 0
     - 0
     - 170

The release's worst setup path is the ``rst_n`` bound, whose 8.333 ns is written apart from
``clk_period`` in the port constraints, so the copy kept it and its slack did not move::

    Startpoint: rst_n (input port)
    Endpoint: u_core.u_vid_pix_reset.u_bypass/A1 (internal path endpoint)
       1.28    1.28 v u_pad_rst_n.u_cell/p2c (sg13g2_IOPadIn)
       0.63    3.79 v hold13996/X (sg13g2_dlygate4sd3_1)
       0.63    4.42 v hold13997/X (sg13g2_dlygate4sd3_1)
       0.67    5.09 v hold13998/X (sg13g2_dlygate4sd3_1)
       0.11    8.07 v load_slew13398/X (sg13g2_buf_1)
               8.33   data required time
               0.26   slack (MET)

Its 31 cells are the pad, five delay cells (2.9 ns) and 25 buffers of the repairs (3.7 ns). Held
to a 6.667 ns bound it would miss by 1.40 ns.

Classes at 6.667 ns
===================

The three modes give the same slacks and the same 170 failing endpoints. MBIST adds its paths into
the macros' BIST ports (+0.675 ns) and meets, and the function inputs of the macros are not timed
there.

.. list-table:: func, slow setup and both holds
   :header-rows: 1

   * - Class
     - Setup (ns)
     - Misses
     - Hold slow (ns)
     - Hold fast (ns)
   * - SRAM read 256x48
     - +0.592
     - 0
     - +4.309
     - +1.494
   * - SRAM read 512x16
     - -0.076
     - 1
     - +5.241
     - +1.844
   * - SRAM read 512x32
     - -0.060
     - 35
     - +5.295
     - +1.873
   * - SRAM read 512x64
     - -0.190
     - 89
     - +5.050
     - +1.749
   * - SRAM inputs (11 macros, worst)
     - +0.014 (stats_ram0)
     - 0
     - +0.398
     - +0.134
   * - Reset ``rst_n``
     - +0.264
     - 0
     -
     -
   * - Reset, synchronized core and solver
     - +0.512
     - 0
     - +0.507
     - +0.178
   * - Reset, pixel path
     - +1.679
     - 0
     - +0.480
     - +0.167
   * - Reset, other (``jtag_trst_n``)
     - +1.351
     - 0
     - +2.030
     - +0.400
   * - MBIST
     - +0.291
     - 0
     - +0.421
     - +0.161
   * - LED link (``led_clk``)
     - -1.923
     - 5
     - +23.029
     - +25.018
   * - Crossing bounds
     - +3.248
     - 0
     -
     -
   * - Solver MAC
     - -0.221
     - 27
     - +0.636
     - +0.220
   * - Compensation
     - -0.099
     - 2
     - +0.453
     - +0.155
   * - Statistics
     - -0.075
     - 3
     - +0.518
     - +0.179
   * - I/O ports
     - +1.306
     - 0
     - +1.015
     - +0.331
   * - Scan data (SCD, SCE)
     - +2.537
     - 0
     - +0.392
     - +0.140
   * - Rest
     - -0.289
     - 8
     - +0.429
     - +0.143

Removal is worst on the pixel-path reset (+0.978 ns slow, +0.350 ns fast) and recovery on the
solver reset into the MAC (+0.512 ns). The pixel-path reset's worst path now has 17 cells.

Worst paths
===========

.. list-table:: func, slow, 6.667 ns
   :header-rows: 1

   * - Path
     - Slack (ns)
     - Launch clock (ns)
     - Capture clock (ns)
     - Launch arc (ns)
     - Cells (ns)
     - Wire (ns)
   * - coef_ram0 A_DOUT[16] to ``dout[16]``
     - -0.190
     - 1.182 (A_CLK)
     - 1.669
     - 6.845
     - 0.000
     - 0.003
   * - iter_ram1 A_DOUT[11] to ``dout[11]``
     - -0.076
     - 0.977
     - 1.593
     - 6.656
     - 0.183
     - 0.005
   * - stats_ram1 A_DOUT[4] to ``dout[4]``
     - -0.060
     - 0.983
     - 1.556
     - 6.787
     - 0.000
     - 0.001
   * - degamma_ram A_DOUT[32] to ``dout[32]``
     - +0.592
     - 1.110
     - 1.680
     - 5.602
     - 0.398
     - 0.015
   * - ``u_stats_ram1.dout[1]`` to stats_ram0 A_DIN[23] (34 cells)
     - +0.014
     - 1.844
     - 0.886 (A_CLK)
     - 0.534
     - 5.637
     - 0.025
   * - ``u_led_link.led_data[0]`` to ``led_data[0]``
     - -1.923
     - 1.780
     - 8.569 (at the pin)
     - 0.543
     - 4.620 (pad)
     - 0.010
   * - ``u_solver.host_go`` to ``u_mac.window[3][2][1]`` (18 cells)
     - -0.221
     - 1.906
     - 1.590
     - 0.359
     - 5.246
     - 0.428
   * - ``u_regs.host_table[1]`` to ``u_regs.bus_rdata[30]`` (18 cells)
     - -0.289
     - 1.747
     - 1.759
     - 0.340
     - 4.905
     - 1.189
   * - ``u_solver_reset.stage2`` to ``u_mac.sum[20]`` RESET_B, recovery (21 cells)
     - +0.512
     - 1.717
     - 1.564
     - 0.347
     - 5.091
     - 0.068

The read flops sit at the pins, so a read path is the macro's clock to DOUT and the lead::

    Startpoint: u_core.u_solver.u_coef_ram0.g_512x64.u_macro
       0.001    1.182 ^ u_core.u_solver.u_coef_ram0.g_512x64.u_macro/A_CLK
       6.845    8.027 ^ u_core.u_solver.u_coef_ram0.g_512x64.u_macro/A_DOUT[16]
       0.008    8.336 ^ u_core.u_solver.u_coef_ram0.dout[16]$_DFF_P_/CLK (sg13g2_sdfrbpq_1)
      -0.250    8.086   clock uncertainty
       0.092    8.178   clock reconvergence pessimism
      -0.338    7.840   library setup time
               -0.190   slack (VIOLATED)

The LED data leave four ``clk`` cycles ahead of the rising ``led_clk``, 26.67 ns at this period,
against 30 ns of output delay::

       0.543   48.995 ^ u_core.u_led_link.led_data[0]$_DFFE_PN0P_/Q (sg13g2_sdfrbpq_1)
       4.625   53.620 ^ g_led_data[0].u_pad.g_16ma.u_cell/pad (sg13g2_IOPadOut16mA)
      73.337   73.337   clock led_clk (rise edge)
       8.569   81.906   clock network delay (propagated)
     -30.000   51.698   output external delay
               -1.923   slack (VIOLATED)

Its slack moved by 6.664 ns, four times the period change, so no layout closes it.

SRAM lead
=========

.. list-table:: Per macro, func, slow, 6.667 ns
   :header-rows: 1

   * - Macro
     - A_CLK (ns)
     - Lead over read flops (ns)
     - Read (ns)
     - Misses
     - Inputs (ns)
     - Input launch minus A_CLK (ns)
   * - degamma_ram
     - 1.110
     - 0.546 to 0.594
     - +0.592
     - 0
     - +0.260
     - 0.709 to 0.904
   * - field_ram
     - 1.111
     - 0.582 to 0.597
     - +0.087
     - 0
     - +2.165
     - 0.747 to 0.883
   * - spread_ram
     - 0.814
     - 0.729 to 0.947
     - +0.062
     - 0
     - +0.539
     - 0.976 to 1.171
   * - recip_ram
     - 1.095
     - 0.591 to 0.637
     - -0.022
     - 11
     - +1.218
     - 0.722 to 0.867
   * - panel_ram
     - 1.080
     - 0.584 to 0.683
     - -0.057
     - 20
     - +1.321
     - 0.735 to 0.903
   * - stats_ram0
     - 0.979
     - 0.583 to 0.660
     - -0.013
     - 5
     - +0.014
     - 0.843 to 0.958
   * - stats_ram1
     - 0.983
     - 0.573 to 0.687
     - -0.060
     - 19
     - +0.209
     - 0.840 to 0.955
   * - coef_ram0
     - 1.182
     - 0.459 to 0.552
     - -0.190
     - 64
     - +0.670
     - 0.643 to 0.836
   * - coef_ram1
     - 0.964
     - 0.630 to 0.801
     - -0.015
     - 5
     - +0.808
     - 0.841 to 1.034
   * - iter_ram0
     - 1.020
     - 0.555 to 0.634
     - +0.059
     - 0
     - +0.286
     - 0.815 to 0.983
   * - iter_ram1
     - 0.977
     - 0.597 to 0.617
     - -0.076
     - 1
     - +0.643
     - 0.863 to 1.022

Hold cells
==========

``check-hold-buffers`` on the same database counted 444 hold cells, 5,503.1 um2 of 733,239.0 um2
of standard cells (0.751%, limit 8%): 249 delay cells and 188 buffers named by the hold repair,
and 7 delay cells that other repairs renamed. The base flow's logs record 438 hold buffers
inserted over its repair steps.

Checks and what was not run
===========================

The classifier was given bad reports and failed on each: a path line cut to 11 fields, a slack
that was not a number, a slack of ``nan``, a macro pin of no known macro, and a report with no hold
paths. The copy script fails unless each of the two settings is substituted exactly once.

The flow's own ``6_final.spef`` gave -2.226 ns and 214 misses at 6.667 ns slow, against -1.923 ns
and 170 on the sign-off's slow extraction. It is the flow's single nominal extraction, not a
corner of the sign-off, so the sign-off's corners were used. The cause of the gap was not looked
into. The sign-off itself, power, IR drop, crosstalk and the typical
corner were not run. The shift and capture modes were not timed, since their clocks do not change.

The grade's plan rests on these tables (specification, section 150 MHz grade), and the findings
of its review, with the run that will cover each, are in the design review, section 150 MHz
grade plan.
