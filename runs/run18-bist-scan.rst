==================================================
Run 18: MBIST and scan shift on the final netlist
==================================================

The own checks of run 18 simulated the routed netlist of the final layout (``6_final.v``,
209,305 lines, two solver lanes) in the two gate-level benches: March C- through the TAP on all
11 macros, and a scan shift through all eight chains. ``scripts/own_checks.sh`` called both
scripts with their defaults, which take the netlist from the layout's results folder and the
chain report from ``build/tcon/scan_chains.rpt``::

    scripts/sim_scan.sh     # writes build/gatesim/scan
    scripts/sim_mbist.sh    # writes build/gatesim/mbist

Both passed (``SCAN PASS``, ``MBIST PASS``), and the own checks ended with 10 passed and 0 failed.
The netlist copied into each bench folder has the same SHA-256 as the layout's ``6_final.v``.
This record was written from the logs of that run (``build/own/scan-shift.log``,
``build/own/mbist-tap.log`` and the bench logs under ``build/gatesim/scan`` and
``build/gatesim/mbist``). The benches were not run again for it. The cell models are written from
the typical Liberty as logic alone, the SRAMs run on the kit's behavioural model, and the
simulator starts every flop at X.

MBIST
-----

The bench resets the TAP and the chip, checks that MBIST_CTRL is 2 bits long, writes START and
polls MBIST_STATUS every 6.6 us until DONE, then reads the status once more behind a marker to
check that it holds. The clean run passed with no fail bit set::

    mbist: 4550 ns: START written
    mbist: DONE 1 ANY_FAIL 0 FAIL 00000000000 first fail macro 0 address 0x000, 46.7 us after START

The 46.7 us is the time of the first poll that saw DONE, as in run 16. Two more clean runs were
stopped at their first poll that saw RUNNING, one by STOP_REQ (DONE seen 8.0 us after the
request) and one by ``jtag_trst_n`` (DONE seen 13.8 us after it). Both ended with DONE set,
RUNNING clear and no fail bit.

Each macro in turn then got one stuck cell, at address (37 x index + 5) mod 256, bit index + 3,
stuck at index mod 2, through the wrapper ``tests/cases/sram_stuck_cell.v`` around the kit's core
model. March C- found the cell in every run, set only that macro's FAIL bit and reported the
right macro and address::

    sim_mbist: macro 9 u_recip_ram: cell 0x052 bit 12 stuck at 1
    mbist: DONE 1 ANY_FAIL 1 FAIL 01000000000 first fail macro 9 address 0x052, 46.7 us after START

.. list-table:: Stuck-cell runs on run 18's netlist, as logged by sim_mbist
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

Every stuck-cell run read DONE 46.7 us after START. The script's closing lines::

    sim_mbist: 14 passed, 0 failed
    MBIST PASS

Scan shift
----------

The bench sets ``test_mode``, loads SCAN through the TAP (Capture-IR read 0001), raises
``vid_de`` and shifts 4,000 cycles at 40 ns on ``clk``, ``vid_clk`` and ``spi_sclk`` together: zeros,
a walking one, ones with a walking zero, a random stream and zeros again. Each chain's length is
measured from the walking one, and the whole output stream is compared with the input stream
delayed by that length. The chain report of run 18 reads::

    sim_scan: report: 8 chains, 5553 flops, 21 lockup latches, lengths 0=694 1=694 2=694 3=695 4=693 5=694 6=694 7=695

The bench ran twice, with ``spi_cs_n`` held high and held low. Both runs gave the same line for
each chain and ended with 8 of 8 chains intact::

    scan: chain 3 length 695 expected 695 mismatches 0 unknown 0 (312 unknown before the flush)
    scan: chain 4 length 693 expected 693 mismatches 0 unknown 0 (267 unknown before the flush)
    sim_scan: spi_cs_n low: 8 of 8 chains intact, simulated in 5 s
    SCAN PASS

.. list-table:: Chains shifted through on run 18's netlist, both runs
   :header-rows: 1
   :widths: 10 18 18 18 18 18

   * - Chain
     - Length in the report
     - Length measured
     - Mismatches
     - X after the flush
     - X before the flush
   * - 0
     - 694
     - 694
     - 0
     - 0
     - 390
   * - 1
     - 694
     - 694
     - 0
     - 0
     - 321
   * - 2
     - 694
     - 694
     - 0
     - 0
     - 341
   * - 3
     - 695
     - 695
     - 0
     - 0
     - 312
   * - 4
     - 693
     - 693
     - 0
     - 0
     - 267
   * - 5
     - 694
     - 694
     - 0
     - 0
     - 264
   * - 6
     - 694
     - 694
     - 0
     - 0
     - 157
   * - 7
     - 695
     - 695
     - 0
     - 0
     - 112

The X before the flush are the flops' start values coming out ahead of the first scan-in bit, as
expected from a start at X. Chain 4 now runs through ``spi_sclk`` flops as well, so it has three
lockup latches instead of two, and the chip has 21 in all (20 in run 16).

.. list-table:: Run 16 and run 18
   :header-rows: 1

   * - Figure
     - Run 16 (four lanes)
     - Run 18 (two lanes)
   * - Scan flops
     - 5,679
     - 5,553
   * - Lockup latches
     - 20
     - 21
   * - Chain lengths
     - 708 to 711
     - 693 to 695
   * - Chains intact (both ``spi_cs_n`` levels)
     - 8 of 8
     - 8 of 8
   * - Clean March C-, DONE seen after START
     - 46.7 us
     - 46.7 us
   * - Stuck-cell runs that found their cell
     - 11 of 11
     - 11 of 11

Bad inputs
----------

The bad inputs were not run on run 18's netlist. ``scripts/check_cases.sh`` runs every case of
the own checks into ``build/cases`` and has no option to choose cases or an output folder, so it
was not run for this record. The cases below ran on run 16's netlist (see "Run 16: MBIST and scan
shift on the routed netlist"), and each check failed as it must:

.. list-table:: Bad inputs, run 16
   :header-rows: 1
   :widths: 18 40 42

   * - Case
     - Bad input
     - What the check printed
   * - scan-shift
     - The scan input of chain 3's head flop left open in a copy of the netlist
     - ``scan: ERROR chain 3 cycle 707: output is x after the flush``, ``SCAN FAIL``
   * - scan-shift-lengths
     - A chain report with chain 4 one flop longer and chain 5 one shorter
     - ``scan: ERROR chain 4 cycle 1510: read 1, expected 0``, ``SCAN FAIL``
   * - mbist-tap
     - The error flop of the recip collar tied to 0, with the stuck cell in macro 9
     - ``mbist: ERROR FAIL is 00000000000, expected 01000000000``, ``MBIST FAIL``

The two scan inputs are made from the chain report by ``tests/cases/make_cases.py``
(``scan-open`` and ``scan-lengths``), so they follow the chains of whichever layout they are made
from. The MBIST input is a fixed edit (``tests/cases/mbist_recip_error_lost.sed``) of the netlist,
and ``sim_mbist.sh`` stops if the edit changes nothing. Whether it still hits the recip collar's
error flop in run 18's netlist was not checked.

Left out
--------

* Delays. The cells have no timing in these simulations, so they show the connections and the
  logic of the routed netlist, not its timing. The hold of the lockup latches, the shift at
  25 MHz and March C- at 120 MHz are held by the sign-off's shift and mbist modes only.
* Scan capture. The bench shifts with scan enable high throughout and never pulses a capture.
* The strobe. The bench changes the scan inputs and strobes the scan outputs at the falling edge,
  20 ns after the rising one. The shift constraints guarantee the outputs only 24 ns after the
  rising edge, so a tester must strobe later than this bench does.
* Faults other than one stuck cell a macro. Coupling, address-decoder and transition faults were
  not placed, and no two macros failed in one run.
* The bad inputs on run 18's netlist, as above.
