====================================================
Runs 43 and 44: the testbenches at any core clock
====================================================

The chip testbench held 120 MHz figures of its own. At a ``clk`` period of 6.667 ns
``+test=fields`` failed with "fields: FLAGS 01000000, expected 00000000" and 4,308 unexpected LED
link samples, because it programmed VSYNC_TIMEOUT to 20 units, 170.7 us at 120 MHz but 136.5 us
at 150 MHz, which is shorter than its field, so the chip timed out as the interface specification
says. The LED monitor had its own ``clk_period = 8.333`` and the bench a latency of
``40 * 8.333``. These runs take every such figure from the period that the run is given
(``+period_ns``, ``make bench PERIOD_NS=...``) and run the benches at 8.333, 7.407 and 6.667 ns.
The RTL is the 1.1 freeze, and no RTL file changed.

Chip testbench
==============

.. list-table:: Settings that now follow the core clock
   :header-rows: 1
   :widths: 24 38 38

   * - Run
     - Before
     - Now
   * - every run
     - LED monitor period 8.333 ns
     - the period at which ``clk`` really runs (half periods rounded to 1 ps), set by the bench
   * - every run
     - first LED latency taken as 40 x 8.333 ns
     - 40 ``clk`` cycles until a lit field has been measured
   * - every run
     - end-of-run wait for LED checks, 2,000 x 1 us
     - 240,000 ``clk`` cycles, polled each 1 us
   * - ``fields``
     - VSYNC_TIMEOUT = 20
     - one field in units of 1,024 cycles, rounded up, plus one: 20, 22 and 24
   * - ``overrun``
     - short fields of 71 lines of 163 pixels
     - the format nearest to the least field period plus 85 cycles: 71 x 163, 55 x 187 and
       47 x 197
   * - ``overrun``
     - early VSYNC 22 lines into the field
     - 5,632 ``clk`` cycles into it, in pixel clocks
   * - ``mbist``
     - TRST 12 us after the second start, status 20 us after it
     - 1,440 and 2,400 ``clk`` cycles
   * - ``mbist``
     - five SPI accesses "during MBIST"
     - each checked to end inside the 5,136-cycle run; those that do not fit move to a third run
   * - ``resets``
     - pixel-reset sweep up to 48 cycles
     - 30 pixel clocks in ``clk`` cycles: 48, 54 and 60, since the panel FIFO reads its first word
       28 pixel clocks after the input

SPI, TCK and pixel-clock timing, the 1 us ``rst_n`` and the 1 us from reset to the first SPI
access stay in ns, as the specification states them there. ``tb/tcon_panel_monitor.sv`` and the
model hold no core period. ``eco/02-pix-reset-blank-tb.patch`` was made again on the new bench,
with only its line numbers changed, and applies without offsets.

**MBIST at faster clocks.** The run lasts 5,136 cycles, 42.8 us at 120 MHz and 34.2 us at
150 MHz, and the five SPI accesses that the bench makes during it take about 38 us at 10 MHz
SCLK. A first version of the new bench kept them all in the run: at 6.667 ns its ID read came
after DONE, and its last table read too, which passed only because March C- leaves the macros at
zero. The bench now checks that the accesses end inside the run, which failed on that version
("table accesses during MBIST ended 1208.3 ns after the run"). Where the first run is too short,
the last table read and the ID read move to a third run, with the same checks and a blank check
at its start: the ID read alone at 7.407 ns, both at 6.667 ns. At 8.333 ns nothing moves.

Run 43: results
---------------

``make bench`` and ``make eco-bench`` with ``PERIOD_NS`` of 8.333, 7.407 and 6.667, 4 threads
each, three periods side by side, on the RTL and on the copy patched for the ECO (whose twelfth
run is ``+test=jtag +then=pixblank``). The pixel clock runs at its 75 MHz maximum and, in the
runs that slow it now (``fifo``, ``format``), at their own rates. Every run passed:

.. list-table:: Runs at each period, clk cycles
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Run
     - 8.333 ns
     - 7.407 ns
     - 6.667 ns
     - Result
   * - ``workload``
     - 1,238,483
     - 1,393,288
     - 1,547,908
     - PASS at each
   * - ``mbist``
     - 250,610
     - 281,931
     - 313,215
     - PASS at each
   * - ``resets``
     - 1,386,481
     - 1,574,570
     - 1,771,534
     - PASS at each
   * - ``spi``
     - 417,450
     - 469,620
     - 521,729
     - PASS at each
   * - ``fields``
     - 389,965
     - 436,383
     - 483,467
     - PASS at each
   * - ``fifo``
     - 605,774
     - 681,490
     - 757,117
     - PASS at each
   * - ``overrun``
     - 517,565
     - 568,345
     - 619,105
     - PASS at each
   * - ``startup``
     - 603,999
     - 679,494
     - 754,898
     - PASS at each
   * - ``dim``
     - 590,777
     - 664,621
     - 738,373
     - PASS at each
   * - ``solver``
     - 867,864
     - 976,341
     - 1,084,689
     - PASS at each
   * - ``format``
     - 1,072,024
     - 1,206,023
     - 1,339,859
     - PASS at each
   * - ``jtag``
     - 9,465
     - 10,638
     - 11,810
     - PASS at each
   * - ECO copy, 12 runs
     - 12 of 12
     - 12 of 12
     - 12 of 12
     - ``jtag +then=pixblank`` 642,841, 723,180 and 803,425 cycles

The 12 runs took 49 s at 8.333 ns with the other two periods running beside them. At 8.333 ns the
figures are the recorded ones: ``solve_cycles`` 13,352, ``mac_lanes`` 2, the MBIST window from
1,856,028 to 1,905,228 ns and ``cycles`` 250,610. At 6.667 ns the solve takes 13,341 cycles,
since its waits on the pixel path count fewer of them.

The old bench (commit 092c9fa) and the new one were run on all 12 runs at 8.333 ns, plainly and
with the LED trace on, and their logs compared. Apart from line numbers and wall times they
differ in two lines: in ``mbist`` the status after TRST is read 1.28 ns earlier, since 1,440 and
2,400 cycles are 0.48 and 0.8 ns shorter than 12 and 20 us, after the power window; in
``overrun`` the format line also names its lines and length. The 454 LED transfer and latch
times of ``resets`` are the same.

Planted faults
--------------

``scripts/bench_faults.sh`` copies the sources, plants one small edit a fault and runs the named
run at 6.667 ns, and fails unless each run fails with the message of its check. One fault stands
for each changed check that could hide one:

.. list-table:: Faults at 6.667 ns
   :header-rows: 1
   :widths: 34 14 52

   * - Fault
     - Run
     - Caught by
   * - watchdog fires one unit late
     - ``fields``
     - "led: blank transfer after video loss: no rising led_clk between ..."
   * - blank transfer never latched
     - ``jtag``
     - "blank transfer after rst_n ... no latch within one led_clk period"
   * - least field period 128 cycles longer
     - ``overrun``
     - "overrun, short fields: FLAGS 00110000, expected 00000000"
   * - TRST no longer stops MBIST
     - ``mbist``
     - "MBIST not stopped with DONE after TRST"
   * - ID reads 0 while MBIST runs
     - ``mbist``
     - "ID during MBIST read 00000000", in the third run

All five were caught ("5 caught, 0 not caught"), with the five builds side by side on 10 threads.

The old bench at 6.667 ns passed with the third fault, since its fixed format then fell longer
than the least period. Given a list whose one edit matches nothing, the script reported "NOT
CAUGHT, nothing was planted" and exited 1.

A probe that removed MBIST from the table-access condition of the register block survived at
8.333 and at 6.667 ns. The bus's request state answers a table access with zero while MBIST runs
whatever that condition gives, so the edit is argued equivalent. That was not proved.

Run 44: the gate-level benches
==============================

The MBIST-through-TAP and reset benches take ``+period_ns`` as well, and the scripts
``--period``. Their waits, the DONE time-out (31,680 cycles, 40 polls at 8.333 ns), the stop
bound (4,200 cycles) and the reset watch (5,400 cycles) count ``clk`` cycles. ``rst_n`` keeps the
1 us that the specification gives at any clock, and the TAP its 50 ns grid. The scan bench runs
on the 25 MHz tester clock and TCK and reads no core period.

At 8.333 ns all 22 simulator logs on release 1.2's routed ECO netlist
(``eco_pix_reset/6_final.v`` of the main build) are byte for byte those of the old benches,
after run-folder paths are normalized. At 6.667 and 7.407 ns every run passed:

.. list-table:: Gate-level runs on the routed ECO netlist
   :header-rows: 1
   :widths: 22 39 39

   * - Bench
     - 6.667 ns
     - 7.407 ns
   * - MBIST through the TAP
     - 14 of 14. DONE 40.1 us after START, stops seen 8.0 us after STOP_REQ and 7.2 us after
       TRST, each macro's stuck cell found
     - 14 of 14, the same times on the 6.6 us poll grid
   * - Scan shift
     - 8 of 8 chains with ``spi_cs_n`` high and low, 4,000 cycles
     - the same
   * - Reset from X (RTL, synthesized and routed, idle and video)
     - 6 of 6. No unknown after reset, 512 ``led_clk`` rises and one latch, TDO high impedance
     - 6 of 6

Three bad-input cases in ``scripts/check_cases.sh`` run at 6.667 ns and fail as they must: the
MBIST stop flag tied low ("the stop did not end the run early", DONE at 41.5 and 40.7 us against
the 28.0 us bound), the DONE flop tied low ("DONE not seen after 32 polls") and ``led_latch``
tied low in the reset bench. The base's whole case list passed 19 of 19.

What these runs do not show
===========================

No run failed because of the design. The LED link's 26.67 ns lead at 150 MHz is short of the
30 ns budget (run 45), which the testbench does not see, since its LED monitor samples at the
pins with no board delay. The sign-off runs the testbench at the design's 8.333 ns only, so the
gate-level runs of the chip testbench at 6.667 ns were not made, and the gate-level benches
simulate without delays.

To repeat them::

    make bench PERIOD_NS=6.667
    make eco-bench PERIOD_NS=6.667
    scripts/bench_faults.sh
    scripts/sim_mbist.sh --netlist NETLIST --period 6.667
