=========================================
Run 12: whole sign-off on the run 11 chip
=========================================

The whole sign-off command on the routed chip of run 11 took 48 minutes on 8 cores. Its
check lines and verdict, as printed (notes left out)::

    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  design       14 of 14 items passed, 2 s
    PASS  size         2 of 2 items passed, 7 s
    PASS  structure    7 of 7 items passed, 25 s
    PASS  placement    3 of 3 items passed, 52 s
    PASS  antenna      1 of 1 items passed, 126 s
    PASS  equiv        6 of 6 items passed, 150 s
    PASS  bench        18 of 18 items passed, 198 s
    PASS  grid         11 of 11 items passed, 490 s
    PASS  parasitics   3 of 3 items passed, 788 s
    PASS  electrical   46 of 46 items passed, 797 s
    PASS  corners      21 of 21 items passed, 823 s
    PASS  slack        105 of 105 items passed, 834 s
    PASS  crossings    26 of 26 items passed, 842 s
    PASS  coverage     3 of 3 items passed, 851 s
    OPEN  routing      5 of 6 items passed, 856 s
            fail top_layer: 60 nets above Metal5: clk on TopMetal2 at 1099.000 2379.000 um, jtag_tck on TopMetal2 at 371.000 2379.000 um, jtag_tdi on TopMetal2 at 5
    PASS  rtl          7 of 7 items passed, 1226 s
    PASS  constrained  40 of 40 items passed, 1308 s
    PASS  clocks       70 of 70 items passed, 1309 s
    PASS  exceptions   3 of 3 items passed, 1309 s
    PASS  sdc          50 of 50 items passed, 1309 s
    PASS  power        5 of 5 items passed, 1333 s
    PASS  lvs          26 of 26 items passed, 1383 s
    PASS  ir           2 of 2 items passed, 1870 s
    PASS  macros       19 of 19 items passed, 1883 s
    PASS  gatesim      24 of 24 items passed, 1901 s
    PASS  mutants      2 of 2 items passed, 2263 s
    PASS  drc          3 of 3 items passed, 2729 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        1 of 1 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       18 figures were written to runs/signoff.csv, not compared
    figures: bench_solve_cycles=7229 bench_mac_lanes=4 bench_cycles=1.2385e+06 synth_cells=41760 die_area_um2=6.1703e+06 core_area_um2=3.1139e+06 cell_area_um2=7.57
    SIGNOFF OPEN tcon (not signed off): 28 passed; open: routing; not applicable: frozen, rebuilt, levels, faults, record

The one open item is the top-layer rule of the routing check, which counts the bond pads of
the 60 chip ports (pins on TopMetal2) as routing; it stands in the pending list with its reason.
The DRC deck counted no marker; it noted 962 markers inside the kit's bond pad and I/O cells,
which it does not count. Power here is the workload over the whole run; the windowed runs follow
in the README.
