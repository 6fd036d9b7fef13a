==================================
Run 1: test-only paths in the flow
==================================

The first placement read -14.09 ns with ``test_mode`` free, as the flow's constraints leave it
so that shift paths get hold repair. The worst paths were not functional:

* ``vid_de`` (scan enable in test mode) into every SCE pin, timed from ``vid_clk`` into ``clk``
  as a same-cycle path.
* The TAP's ``scan_mode`` register through the reset bypass, timed as recovery (-5.64 ns into
  ``vid_clk``, -1.76 ns into ``clk``).
* Lockup latches into the next domain's SCD pins, timed as half cycles between unrelated edges
  (-0.92 ns ``vid_clk`` to ``spi_sclk``).

The flow's constraints now bound scan enable and the reset bypass at 24 ns (the 40 ns shift
period less the 16 ns port budget), ``scan_mode`` at 40 ns and the lockup latches at 20 ns,
with hold kept on all of them. The functional modes bound the lockup latches like any other
crossing. After the rerun only the LED outputs (-1.856 ns) and one scan-out pad path (-0.55 ns)
failed, both against clocks that were still ideal, and the built tree cleared both.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - WNS, flow constraints
     - -14.09 ns
     - -1.856 ns
   * - WNS, func
     - -1.869 ns
     - -1.856 ns
