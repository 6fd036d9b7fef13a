==========================================================
Run 16: make signoff from a clean checkout, final layout
==========================================================

``make signoff THREADS=8`` ran in a fresh clone of commit abd3229 with an empty
build folder, and took 92 minutes on 8 cores: synthesis, the flow to the GDS
and the views 22, the whole sign-off run 62, the functional workload's power
run about 6, the own checks 1.5 and the bad-input cases 1. Global routing ended
with 24 tracks of overflow on 19 gcell edges against its adjusted capacity and
no edge short of real tracks, and detailed routing with no violation. The layout equals
that of run 15 (SRAM clocks 0.6 ns ahead at the tree), and the ECO stage found
nothing to repair::

    eco: before: worst setup 1.273 ns, hold 0.092 ns (slow setup 1.27 hold 0.36, fast setup 3.11 hold 0.09); 0 pins over limits
    eco: nothing to repair at setup margin 0.15 ns and hold margin 0.03 ns; the database passes through unchanged

The whole run's check lines, as printed (notes left out)::

    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 2 s
    PASS  size         2 of 2 items passed, 10 s
    PASS  structure    7 of 7 items passed, 38 s
    PASS  placement    3 of 3 items passed, 138 s
    PASS  equiv        6 of 6 items passed, 152 s
    PASS  antenna      1 of 1 items passed, 171 s
    PASS  bench        18 of 18 items passed, 332 s
    PASS  grid         11 of 11 items passed, 363 s
    PASS  parasitics   3 of 3 items passed, 367 s
    PASS  electrical   46 of 46 items passed, 436 s
    PASS  slack        105 of 105 items passed, 579 s
    PASS  corners      21 of 21 items passed, 581 s
    PASS  clocks       70 of 70 items passed, 874 s
    PASS  exceptions   3 of 3 items passed, 875 s
    PASS  constrained  40 of 40 items passed, 878 s
    PASS  sdc          50 of 50 items passed, 892 s
    PASS  power        6 of 6 items passed, 954 s
    PASS  coverage     3 of 3 items passed, 1015 s
    PASS  crossings    26 of 26 items passed, 1028 s
    OPEN  routing      5 of 6 items passed, 1035 s
            fail top_layer: 60 nets above Metal5: clk on TopMetal2 at 1099.000 2379.000 um, jtag_tck on TopMetal2 at 371.000 2379.000 um, ...
    PASS  ir           2 of 2 items passed, 1128 s
    PASS  lvs          26 of 26 items passed, 1958 s
    PASS  rtl          7 of 7 items passed, 2219 s
    PASS  macros       19 of 19 items passed, 2298 s
    PASS  gatesim      24 of 24 items passed, 2510 s
    PASS  mutants      2 of 2 items passed, 2901 s
    PASS  drc          3 of 3 items passed, 3313 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        1 of 1 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF OPEN tcon (not signed off): 29 passed; open: routing; not applicable: frozen, rebuilt, levels, faults

The open item is the routing check's top-layer rule, which counts the 60 chip
ports, each a bond pad with its pin on TopMetal2. It stands in the pending list
as a locked limit that does not fit a padded chip.

Slack from the extracted layout, in ns (setup / hold), with 5% derates:

.. list-table::
   :header-rows: 1

   * - Mode
     - Slow
     - Typical
     - Fast
   * - func
     - +0.797 / +0.399
     - +3.172 / +0.235
     - +3.094 / +0.114
   * - mbist
     - +0.797 / +0.399
     - +3.172 / +0.244
     - +3.094 / +0.114
   * - tap
     - +0.797 / +0.399
     - +3.172 / +0.235
     - +3.094 / +0.114
   * - shift
     - +3.128 / +0.399
     - +3.468 / +0.235
     - +3.690 / +0.114
   * - capture
     - +3.128 / +0.399
     - +3.468 / +0.235
     - +3.690 / +0.114

Other figures of the run: MBIST power 74.77 mW (37.13 mW in the macros),
static drop 0.359% (4.30 mV) on VDD, 0 DRC markers (962 markers inside the kit's
bond pad and I/O cells, where a bond pad meets its cell, are not counted by the
check), LVS clean with the macros and pad cells as black boxes, line coverage
98.6%, branch coverage 95.8%, mutants 27 of 30 and 16 of 20. The rtl check
notes that 609 of its 19,322 compare points rest on 20,000 random cycles rather
than a proof.

The functional workload's run gave 42.69 mW (SIGNOFF PARTIAL with power and ir
only, as intended). The own checks passed 10 of 10::

    ir_figure: heavier workload: MBIST, 74.77 mW against 42.69 mW for functional
    ir_figure: worst: 0.4483% of the supply on VDD at 1.25 times the MBIST workload's power (limit 2%)
    check_clock_macros: smallest lead 0.588 ns; 0 of 11 macros lead their earliest capture flop by less than the planned 0.5 ns
    check_hold_buffers: hold buffer area 6306.9 um^2 of 757452.1 um^2 standard-cell area: 0.833% (limit 8.0%)
    check_floorplan: chain balance: ok (708 to 711 flops, 0.42%)
    check_route_layers: 48881 routed nets, all on Metal1 to Metal5

and every own check failed its bad input (16 of 16 cases).
