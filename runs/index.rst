=========
Run table
=========

Every layout run of the full chip, in order. Timing is func mode at the slow corner unless a
cell says otherwise; hold is given as slow / fast. Placement and clock-tree figures use
placement estimates, global-route figures use global-route estimates, and the figures marked
sign-off come from the slack and electrical checks of the sign-off command on the extracted
layout. Area is standard-cell area without fill. Each run that decided something has a record
beside this table.

.. list-table::
   :header-rows: 1
   :widths: 8 14 16 10 14 16 10 12

   * - Run
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Area (um2)
   * - 0
     - place
     - -1.869 (ideal clocks)
     - -13.72
     - not timed
     - 0
     - not run
     - 731,091
   * - 1
     - place
     - -1.856
     - -9.27
     - not timed
     - not run
     - not run
     - 732,862
   * - 2
     - cts
     - +1.055
     - 0
     - +0.138 / +0.088
     - not run
     - not run
     - 752,575
   * - 3
     - global route
     - +1.099
     - 0
     - +0.073 / +0.075
     - 0 over real capacity
     - not run
     - 756,636
   * - 4
     - detailed route
     - not timed
     - not timed
     - not timed
     - not run
     - 0
     - not measured
   * - 5
     - GDS
     - +1.112 (sign-off)
     - 0
     - +0.051 (sign-off, fast)
     - 0
     - 0
     - 756,657
   * - 6
     - GDS
     - +0.912 (sign-off)
     - 0
     - +0.237 / +0.087 (sign-off)
     - 0 over real capacity
     - 0
     - 752,887
   * - 7
     - GDS with seal ring and metal fill
     - as run 6
     - as run 6
     - as run 6
     - as run 6
     - density fails
     - 752,887

   * - 8
     - whole sign-off
     - +0.912 (sign-off)
     - 0
     - +0.087 (sign-off, fast)
     - 0 over real capacity
     - density only
     - 752,887
   * - 9
     - final
     - not met: one input hold at fast
     - 0
     - -0.017 (sign-off, fast)
     - not run
     - 0
     - not measured
   * - 10
     - final
     - +0.9 (sign-off)
     - 0
     - -0.011 (sign-off, fast)
     - not run
     - 0
     - not measured
   * - 11
     - GDS with own fill; whole sign-off (run 12): SIGNOFF OPEN
     - +0.848 (sign-off)
     - 0
     - +0.124 (sign-off, fast)
     - 0 over real capacity
     - 0 (router and DRC deck)
     - 757,367
   * - 13
     - ECO stage on run 11's routed database: nothing to repair; forced copy (eco_demo) to sign-off slack
     - +0.848 (sign-off); forced copy +0.846
     - 0
     - +0.124 (sign-off, fast); forced copy +0.179
     - not run
     - not run on the forced copy
     - forced copy: 3,838 cells more
   * - 14
     - make signoff from a clean checkout (commit 4647941), run 11's layout: SIGNOFF FAIL on the record only
     - +0.848 (sign-off)
     - 0
     - +0.124 (sign-off, fast)
     - 0 over real capacity
     - 0
     - 757,367
   * - 15
     - final from run 11's placed database (variant lead); slack, electrical, clocks
     - +0.797 (sign-off)
     - 0
     - +0.114 (sign-off, fast)
     - not read
     - not run
     - 757,452
   * - 16
     - make signoff from a clean checkout (commit abd3229): SIGNOFF OPEN, top layer only
     - +0.797 (sign-off)
     - 0
     - +0.114 (sign-off, fast)
     - 0 over real capacity (24 tracks on 19 edges over the adjusted one)
     - 0 (router and DRC deck)
     - 757,452
   * - 17
     - two MAC lanes, new outline (die 2468 um), to the GDS; slack, electrical, clocks: one pin
       over its capacitance limit
     - +0.981 (sign-off)
     - 0
     - +0.127 (sign-off, fast)
     - 0 over real capacity (21 tracks on 15 edges over the adjusted one)
     - 0 (router); DRC stopped early
     - 724,579
   * - 18
     - run 17 with the ECO stage's limit margin, to the GDS; every layout check of the sign-off
     - +0.981 (sign-off)
     - 0
     - +0.127 (sign-off, fast)
     - as run 17
     - 0 (router and DRC deck)
     - 724,579
   * - 19
     - make signoff from a clean checkout (commit 56a3e00): SIGNOFF PASS, own checks 10 of 10,
       bad-input cases 16 of 16
     - +0.981 (sign-off)
     - 0
     - +0.127 (sign-off, fast)
     - as run 17
     - 0 (router and DRC deck)
     - 724,579
   * - 20
     - release run on run 19's build: SIGNOFF PASS
     - +0.981 (sign-off)
     - 0
     - +0.127 (sign-off, fast)
     - as run 17
     - 0 (DRC deck without the kit's extra rules)
     - 724,579
   * - 21
     - release 1.1 netlist, SPI fence, panel RAM west as in release 1.0 (TCON_PANEL_EAST=0), to the
       finished layout; sign-off slack, electrical, clocks and power
     - +1.061 (sign-off)
     - 0
     - +0.104 (sign-off, fast)
     - not run
     - 0 (router)
     - not measured
   * - 22
     - as run 21 with the panel path along the data flow; kept, and rebuilt byte for byte by the
       builds after it
     - +0.766 (sign-off)
     - 0
     - +0.110 (sign-off, fast)
     - not run
     - 0 (router)
     - 721,380 (sign-off)
   * - 23
     - make signoff from a clean checkout (commit fae4e14): SIGNOFF OPEN on the TDO pad's load
       (tool row), own checks 11 of 11, bad-input cases 17 of 18 (one generator)
     - +0.766 (sign-off)
     - 0
     - +0.110 (sign-off, fast)
     - as run 22
     - 0 (router and DRC deck)
     - 721,380
   * - 24
     - release run on run 23's build: SIGNOFF FAIL on the open item alone
     - +0.766 (sign-off)
     - 0
     - +0.110 (sign-off, fast)
     - as run 22
     - 0 (DRC deck without the kit's extra rules)
     - 721,380
   * - 25
     - make signoff from a clean checkout (commit 3e92a35, release 1.1): SIGNOFF OPEN on the TDO
       pad's load (tool row), own checks 11 of 11, bad-input cases 18 of 18
     - +0.766 (sign-off)
     - 0
     - +0.110 (sign-off, fast)
     - as run 22
     - 0 (router and DRC deck)
     - 721,380
   * - 26
     - as run 22 with 9.5 pF on ``jtag_tdo``: same netlist, cells moved 4.8 um on the median;
       electrical 46 of 46
     - +1.092 (sign-off)
     - 0
     - +0.087 (sign-off, fast)
     - not run
     - 0 (router)
     - 722,434 (sign-off)
   * - 27
     - make signoff from a clean checkout (commit 2ca302b): SIGNOFF PASS, own checks 10 of 10,
       bad-input cases 16 of 16
     - +1.092 (sign-off)
     - 0
     - +0.087 (sign-off, fast)
     - as run 26
     - 0 (router and DRC deck)
     - 722,434
   * - 28
     - release run on run 27's build: SIGNOFF PASS
     - +1.092 (sign-off)
     - 0
     - +0.087 (sign-off, fast)
     - as run 26
     - 0 (DRC deck without the kit's extra rules)
     - 722,434
   * - 29
     - make signoff from a clean checkout (commit d23834d, release 1.1) with a build folder of its
       own: SIGNOFF PASS, own checks 10 of 10, bad-input cases 16 of 16
     - +1.092 (sign-off)
     - 0
     - +0.087 (sign-off, fast)
     - as run 26
     - 0 (router and DRC deck)
     - 722,434
   * - 30
     - release run on run 29's build: SIGNOFF PASS
     - +1.092 (sign-off)
     - 0
     - +0.087 (sign-off, fast)
     - as run 26
     - 0 (DRC deck without the kit's extra rules)
     - 722,434
   * - 31
     - trial: run 26's netlist with 40 spare-cell groups, to the routed layout; no GDS; sign-off
       slack, electrical and clocks only
     - +0.265 (sign-off)
     - 0
     - +0.136 (sign-off, fast)
     - 0
     - 0 (router)
     - 705,306 (placement)
   * - 32
     - trial: pixel-reset blank in metal on run 31 (4 spare cells, 9 nets rerouted, Metal2 to
       Metal5 and Via1 to Via4 changed); sign-off slack, electrical and clocks only
     - +0.264 (sign-off)
     - 0
     - +0.136 (sign-off, fast)
     - 0
     - 0 (router)
     - as run 31
   * - 33
     - release 1.2 base (run 31's layout, spares by default) with seal and fill, whole sign-off in
       the main build: SIGNOFF PASS
     - +0.265 (sign-off)
     - 0
     - +0.136 (sign-off, fast)
     - 0
     - 0 (router and DRC deck)
     - 733,239
   * - 34
     - ECO on run 33's database with seal and fill; sign-off logic, layout, decks and timing:
       frozen failed on new Via1 cuts counted with Metal1, 22 checks passed
     - +0.264 (sign-off)
     - 0
     - +0.136 (sign-off, fast)
     - 0
     - 0 (router and DRC deck)
     - 733,239
   * - 35
     - ECO's design, bench and frozen checks after Metal1 left the held layers: passed
     - as run 34
     - 0
     - as run 34
     - 0
     - as run 34
     - 733,239
   * - 36
     - make signoff from a clean checkout (commit bf03efe): base SIGNOFF PASS; the ECO lane was
       stopped by the out-of-memory handler and started again, and had not ended at landing,
       every ECO check that had ended passed
     - +0.265 (base, sign-off)
     - 0
     - +0.136 (base, sign-off, fast)
     - 0
     - not read
     - as run 33
   * - 37
     - release run of the base in the main build: stopped by hand after the out-of-memory stop,
       7 checks passed
     - not reached
     - not reached
     - not reached
     - 0
     - not reached
     - as run 33
   * - 38
     - release run of the ECO in the main build: stopped for time, 9 checks passed
     - not reached
     - not reached
     - not reached
     - 0
     - not reached
     - as run 33
   * - 39
     - make signoff from a clean checkout (commit 08bfec7): base and ECO SIGNOFF PASS, own
       checks 10 of 10 and 11 of 11, bad-input cases 16 of 16 and 19 of 19
     - +0.265 (base), +0.264 (ECO), sign-off
     - 0
     - +0.136 (sign-off, fast)
     - 0
     - 0 (router and DRC deck)
     - as run 33
   * - 40
     - release run of the ECO in the main build: SIGNOFF PASS
     - +0.264 (sign-off)
     - 0
     - +0.136 (sign-off, fast)
     - 0
     - 0 (router and DRC deck)
     - as run 33
   * - 41
     - release run of the base in the main build: stopped by the out-of-memory handler, 10
       checks passed
     - not reached
     - not reached
     - not reached
     - 0
     - not reached
     - as run 33
   * - 42
     - release run of the base in the main build: SIGNOFF PASS
     - +0.265 (sign-off)
     - 0
     - +0.136 (sign-off, fast)
     - 0
     - 0 (router and DRC deck)
     - as run 33
   * - 45
     - analysis of release 1.2's routed ECO layout at 6.667 ns (run 40's parasitics), not a layout
     - -1.923 (6.667 ns, LED outputs); 170 endpoints in each of func, mbist and tap
     - -22.37
     - +0.392 / +0.134
     - not run
     - not run
     - 733,239
   * - 46
     - make signoff from a clean clone with the testbench at any clock: SIGNOFF PASS, tcon and tcon_eco
     - +0.265 / +0.264 (sign-off)
     - 0
     - +0.136 (sign-off, fast)
     - 0
     - 0 (router and DRC deck)
     - as run 33
   * - 47
     - release 1.3, a new layout from the RTL to the views, and the whole sign-off: SIGNOFF PASS, tcon
     - +0.544 (sign-off)
     - 0
     - +0.112 (sign-off, fast)
     - 0
     - 0 (router and DRC deck)
     - 731,181
   * - 48
     - run 47's layout rebuilt, whole sign-off with the testbench's dense test: SIGNOFF FAIL on the rtl check alone (it passed when run alone)
     - +0.544 (sign-off)
     - 0
     - +0.112 (sign-off, fast)
     - 0
     - 0 (router and DRC deck)
     - 731,181

Records: "Run 1: test-only paths in the flow", "Run 2: clock tree depth and SRAM clocks",
"Run 6: repair margins", "Run 7: seal ring and metal fill", "Run 8: the first whole sign-off" and
"Run 11: video input hold guard", "Run 12: whole sign-off on the run 11 chip" and "Run 13: ECO
stage on the routed database", "Run 14: make signoff from a clean checkout", "Run 15: SRAM
clock lead at the tree" and "Run 16: make signoff from a clean checkout, final layout", "Run 16:
answers to surviving mutants", "Run 16: MBIST and scan shift on the routed netlist" and "Run 17:
first layout with two MAC lanes", which also covers run 18, and "Run 18: MBIST and scan shift on
the final netlist", "Runs 19 and 20: clean checkout, sign-off and release", and "Runs 21 and 22: SPI receive
fence, tri-state TDO and the panel path", "Runs 23 to 25: release 1.1 from clean checkouts",
"Run 26: TDO board load within its tables", "Runs 27 to 30: release 1.1 signed off",
"Run 31: spare cells, a placed trial", "Run 32: pixel-reset blank in metal, a trial on run 31" and
"Runs 33 to 35: the spare-cell base and the ECO, signed off" and "Runs 36 to 38: release 1.2 from a
clean checkout, and the release runs" and "Runs 39 to 42: release 1.2 from a clean checkout, and
its two release runs", "Runs 43 and 44: the testbenches at any core clock", which are simulation runs
and have no row, "Run 45: release 1.2's layout at the 150 MHz grade" "Run 46: release 1.2
signed off again with the testbench at any clock", "Run 47: release 1.3, one layout from the
mended RTL" and "Run 48: release 1.3 signed off again with the testbench's dense test".

``signoff.csv`` is written by the sign-off command with ``--record``, and its record check holds
later runs to it within 2%. Its ``tcon`` rows were last written by run 47 on release 1.3's layout, and its
``tcon_eco`` rows, release 1.2's ECO layout, by runs 34 and 35 in the main build; no run checks
them now.
Release 1.0's figures, from run 18, are in the file's history at commit 56a3e00, and run 22's at
commit 7fcb210, and release 1.1's, from run 26, at commit d23834d.
