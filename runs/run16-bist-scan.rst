==================================================
Run 16: MBIST and scan shift on the routed netlist
==================================================

The own checks of run 16's ``make signoff`` simulated the routed netlist of the run
(``6_final.v``, 221,510 lines) in two gate-level benches: March C- through the TAP on all 11
macros, and a scan shift through all eight chains. ``scripts/own_checks.sh`` called both scripts
with their defaults, which take the netlist from the layout's results folder and the chain
report from ``build/tcon/scan_chains.rpt``::

    scripts/sim_scan.sh     # writes build/gatesim/scan
    scripts/sim_mbist.sh    # writes build/gatesim/mbist

Both passed (``SCAN PASS``, ``MBIST PASS``). The logs of that run were read for this record and the
benches were not run again. The cell models are written from the typical Liberty as logic
alone, the SRAMs run on the kit's behavioural model, and the simulator starts every flop at X.

MBIST
-----

The bench resets the TAP and the chip, checks that MBIST_CTRL is 2 bits long, writes START and
polls MBIST_STATUS every 6.6 us until DONE. It also reads the status a second time behind a
marker, to check that it holds. The clean run passed with no fail bit set::

    mbist: DONE 1 ANY_FAIL 0 FAIL 00000000000 first fail macro 0 address 0x000, 46.7 us after START

The 46.7 us is the time of the first poll that saw DONE. Two more clean runs were stopped at
their first poll that saw RUNNING, one by STOP_REQ (DONE seen 8.0 us after the request) and one by
``jtag_trst_n`` (DONE seen 13.8 us after it). Both ended with DONE set, RUNNING clear and no fail
bit.

Then each macro in turn got one stuck cell, at address (37 x index + 5) mod 256, bit index + 3,
stuck at index mod 2, through the wrapper ``tests/cases/sram_stuck_cell.v`` around the kit's core
model. In every run March C- found the cell, set only that macro's FAIL bit and reported the
right macro and address, so each of the 11 macros passes March C- when clean and fails it with
the stuck cell.

.. list-table:: Stuck-cell runs, as logged by sim_mbist
   :header-rows: 1
   :widths: 8 18 24 22 18 10

   * - Index
     - Macro
     - Stuck cell
     - FAIL read
     - First failure
     - Result
   * - 0
     - u_degamma_ram
     - 0x005 bit 3 at 0
     - 00000000001
     - macro 0, 0x005
     - PASS
   * - 1
     - u_stats_ram0
     - 0x02a bit 4 at 1
     - 00000000010
     - macro 1, 0x02a
     - PASS
   * - 2
     - u_stats_ram1
     - 0x04f bit 5 at 0
     - 00000000100
     - macro 2, 0x04f
     - PASS
   * - 3
     - u_coef_ram0
     - 0x074 bit 6 at 1
     - 00000001000
     - macro 3, 0x074
     - PASS
   * - 4
     - u_coef_ram1
     - 0x099 bit 7 at 0
     - 00000010000
     - macro 4, 0x099
     - PASS
   * - 5
     - u_iter_ram0
     - 0x0be bit 8 at 1
     - 00000100000
     - macro 5, 0x0be
     - PASS
   * - 6
     - u_iter_ram1
     - 0x0e3 bit 9 at 0
     - 00001000000
     - macro 6, 0x0e3
     - PASS
   * - 7
     - u_field_ram
     - 0x008 bit 10 at 1
     - 00010000000
     - macro 7, 0x008
     - PASS
   * - 8
     - u_spread_ram
     - 0x02d bit 11 at 0
     - 00100000000
     - macro 8, 0x02d
     - PASS
   * - 9
     - u_recip_ram
     - 0x052 bit 12 at 1
     - 01000000000
     - macro 9, 0x052
     - PASS
   * - 10
     - u_panel_ram
     - 0x077 bit 13 at 0
     - 10000000000
     - macro 10, 0x077
     - PASS

The script's closing lines::

    sim_mbist: 14 passed, 0 failed
    MBIST PASS

Scan shift
----------

The bench sets ``test_mode``, loads SCAN through the TAP (Capture-IR read 0001), raises
``vid_de`` and shifts 4,000 cycles at 40 ns on ``clk``, ``vid_clk`` and ``spi_sclk`` together: zeros,
a walking one, ones with a walking zero, a random stream and zeros again. Each chain's length is
measured from the walking one, and the whole output stream is compared with the input stream
delayed by that length. It ran twice, with ``spi_cs_n`` held high and held low. Both runs gave the
same line for each chain and ended with 8 of 8 chains intact::

    scan: chain 0 length 709 expected 709 mismatches 0 unknown 0 (496 unknown before the flush)
    sim_scan: spi_cs_n low: 8 of 8 chains intact, simulated in 4 s
    SCAN PASS

.. list-table:: Chains shifted through, both runs
   :header-rows: 1
   :widths: 10 18 18 18 18 18

   * - Chain
     - Length in the report
     - Length measured
     - Mismatches
     - X after the flush
     - X before the flush
   * - 0
     - 709
     - 709
     - 0
     - 0
     - 496
   * - 1
     - 710
     - 710
     - 0
     - 0
     - 285
   * - 2
     - 711
     - 711
     - 0
     - 0
     - 341
   * - 3
     - 708
     - 708
     - 0
     - 0
     - 214
   * - 4
     - 711
     - 711
     - 0
     - 0
     - 351
   * - 5
     - 710
     - 710
     - 0
     - 0
     - 256
   * - 6
     - 710
     - 710
     - 0
     - 0
     - 149
   * - 7
     - 710
     - 710
     - 0
     - 0
     - 72

The X before the flush are the flops' start values coming out ahead of the first scan-in bit, as
expected from a start at X.

Bad inputs
----------

``scripts/check_cases.sh`` ran each bench once on a bad input in the same run, and each failed as
it must:

.. list-table::
   :header-rows: 1
   :widths: 18 40 42

   * - Case
     - Bad input
     - What the check printed
   * - scan-shift
     - The scan input of chain 3's head flop (``u_vid_in.data_q[8]``) left open in a copy of the
       netlist
     - ``scan: ERROR chain 3 cycle 707: output is x after the flush``, chain 3 length -1,
       ``SCAN FAIL``
   * - scan-shift-lengths
     - A chain report with chain 4 one flop longer (712) and chain 5 one shorter (709)
     - ``scan: ERROR chain 4 cycle 1510: read 1, expected 0``, 396 and 418 mismatches on
       chains 4 and 5, ``SCAN FAIL``
   * - mbist-tap
     - The error flop of the recip collar tied to 0, with the stuck cell in macro 9
     - ``mbist: ERROR FAIL is 00000000000, expected 01000000000``, ``macro 9 FAIL``,
       ``MBIST FAIL``

The commands were, with ``$results`` the layout's results folder
``build/tcon/results/ihp-sg13g2/tcon/base``::

    scripts/sim_scan.sh --netlist $results/6_final.v --report build/tcon/scan_chains.rpt \
      --edit build/cases/scan-shift/chain3_head_open.sed --out build/cases/scan-shift/sim
    scripts/sim_scan.sh --netlist $results/6_final.v \
      --report build/cases/scan-shift-lengths/scan_chains.rpt --out build/cases/scan-shift-lengths/sim
    scripts/sim_mbist.sh --netlist $results/6_final.v --edit tests/cases/mbist_recip_error_lost.sed \
      --macros 9 --out build/cases/mbist-tap/sim

The two scan inputs were made by ``tests/cases/make_cases.py`` (``scan-open`` and
``scan-lengths``) from the chain report.

Left out
--------

* Delays. The cells have no timing in these simulations, so they show the connections and the
  logic of the routed netlist, not its timing. The hold of the lockup latches, the shift at
  25 MHz and March C- at 120 MHz are held by the sign-off's shift and mbist modes only.
* Scan capture. The bench shifts with scan enable high throughout and never pulses a capture.
* The strobe. The bench changes the scan inputs and strobes the scan outputs at the falling edge,
  20 ns after the rising one. The shift constraints give the inputs 16 ns and guarantee the
  outputs only 24 ns after the rising edge, so a tester must strobe later than this bench does.
  Without delays the bench cannot show the difference.
* Faults other than one stuck cell a macro. Coupling, address-decoder and transition faults were
  not placed, and no two macros failed in one run, so the first-failure fields were never seen
  to choose between macros.
* The next layout. These are the figures of run 16, with four solver lanes. Both benches must run
  again on the final routed netlist.
