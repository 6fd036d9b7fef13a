==============================================
Run 17: first layout with two MAC lanes
==============================================

The solver went from four MAC lanes to two (13 cycles a zone), so the netlist lost 2,776
logic cells at synthesis (36,636 against 39,412 with the same settings). The outline was set
again from the freeze netlist by ``flow/freeze_area.tcl``: 0.663 mm2 of standard cells with scan
at global placement, without buffers and ties, and 1.046 mm2 of macros give a core of
1747.2 x 1750.14 um at 56% and a die of 2468 um (was 1764 um and 2484 um). The floorplan script
derives the macro rows, bands and channels from the core side, so nothing else changed.

The run went from synthesis to the GDS with ``make gds THREADS=8``. Placement read 56.9%
utilization, detailed routing ended with no violation, and the ECO stage found setup and hold
within its margins and no pin over a limit in its own extraction. The sign-off's slack,
electrical and clocks checks (``--only slack,electrical,clocks``) then failed one capacitance
item in every mode::

    fail capacitance/func/slow_1p08V_125C: 1 pins over; worst rebuffer5201/Y 308.6 fF (at most 300)

``rebuffer5201`` is an ``sg13g2_inv_1`` in a repair chain of ``u_regs.host_wdata[25]``, driving
a 440 um net to two inverters. The ECO stage's extraction gave the same pin 279.6 fF, 10% less
than the sign-off's, so it saw no miss. The flow's own margin of 20% on capacitance holds only at
global routing, before the detailed route lengthened the net.

The ECO stage now counts a pin within 15% of its slew or capacitance limit as a miss and gives
the same margin to the routed repair's design repair (``ECO_LIMIT_MARGIN``). On a copy of the
routed database (flow variant ``eco_cap``) it resized the chain with six cells, left setup and
hold unchanged and routed without a wiring fault. The flow then rebuilt the finish stage and the
GDS from the new ECO stage, and that layout is run 18.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 16 (four lanes)
     - Run 17
   * - Logic cells at synthesis
     - 39,412
     - 36,636
   * - Die side (um)
     - 2484
     - 2468
   * - Utilization after placement
     - 57.1%
     - 56.9%
   * - Setup, sign-off (ns)
     - +0.797
     - +0.981
   * - Hold, sign-off, fast (ns)
     - +0.114
     - +0.127
   * - Electrical items
     - 46 of 46
     - 41 of 46 (the same pin in each of the five modes)
   * - Standard-cell area after routing (um2)
     - 757,452
     - 724,579

DRC, LVS and the rest of the sign-off were not run on this layout; a DRC run on its GDS was
stopped when the ECO change made it obsolete, with 0 density markers and none in the decks it
had finished.

Run 18 is that layout. The sign-off's layout checks were run on it in two parts (``--only
slack,electrical,clocks``, then size, equiv, rtl, structure, crossings, placement, macros, grid,
routing, antenna, power, ir, drc, lvs, corners, parasitics, sdc, constrained and exceptions),
and every one passed::

    PASS  electrical   46 of 46 items passed, 208 s
    PASS  slack        105 of 105 items passed, 208 s
    PASS  clocks       70 of 70 items passed, 430 s
    PASS  ir           2 of 2 items passed, 813 s
    PASS  lvs          27 of 27 items passed, 1308 s
    PASS  drc          3 of 3 items passed, 2612 s

Setup was +0.981 ns and hold +0.127 ns (fast corner, shift and capture modes), power 74.69 mW in
the MBIST window and the static drop 0.368% of VDD at that power. The goals check could not judge
the solver rate in that part, since the testbench was not run; the whole run from a clean
checkout judges it.
