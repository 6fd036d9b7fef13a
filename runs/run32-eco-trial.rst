=====================================================
Run 32: pixel-reset blank in metal, a trial on run 31
=====================================================

Release 1.2's fix (``eco/01-pix-reset-blank-rtl.patch``) adds one flop and three gates in front
of ``led_blank``: a copy of PIX_RESET one ``clk`` cycle late, and ``led_blank``'s old request ORed
with PIX_RESET AND NOT that copy. ``flow/eco_pix_reset.tcl`` makes it in metal on a routed
layout with spare cells (``make -f flow/flow.mk eco-pix-reset``, written as the layout variant
``eco_pix_reset``). Run 32 ran it on a copy of run 31's routed database. Run 31 is a trial, so
this is a trial too: it was not signed off, and the GDS with seal ring and fill was not made.

The register ``u_core.u_regs.pix_reset`` resets to 1, so synthesis keeps its complement and an
inverter gives the true bit (net ``_32201_``). The script takes PIX_RESET from that inverter and
stops unless it finds exactly one. It picked the free spares of each kind nearest the logic, all
from group g20::

    spare spare_g20_sdf_1 (sg13g2_sdfrbpq_1, group g20) 111.7 um from the logic
    spare spare_g20_inv_1 (sg13g2_inv_1, group g20) 125.3 um from the logic
    spare spare_g20_and2_0 (sg13g2_and2_1, group g20) 120.9 um from the logic
    spare spare_g20_or2_0 (sg13g2_or2_1, group g20) 124.4 um from the logic
    nets rerouted 9: _32201_ spare_g20_low spare_g20_high scan_spare_g20_sdf_1_Q net10762 net12375 eco_pix_reset_last_n eco_pix_reset_rise eco_led_blank_next
    wire on the touched nets 980.2 um before, 2063.6 um after, +1083.3 um
    router violations 0
    antenna violations 0

The spare flop keeps its clock, scan enable and scan input, so its chain is unchanged, and its
output still drives the next link. Its reset comes from ``led_blank``'s core reset net, which grew
from 164 to 889 um. The router also moved five nets that were not touched, by less than 3 um of
wire each, with their pins unchanged.

Against run 31's DEF, the component list is the same byte for byte (no cell added, removed,
moved or resized, fill included), and so are the special nets, pins, vias, blockages, regions and
groups. Routing was held to Metal2 to Metal5, as in the flow: a first try with Metal1 as the
lowest layer put Metal1 wires into the layout, which the base has none of.

.. list-table:: Signal shapes gained and lost against run 31
   :header-rows: 1
   :widths: 25 25 25 25

   * - Layer
     - Wires
     - Patches
     - Vias below
   * - Metal2
     - +30 / -16
     - +8 / -5
     - Via1 +14 / -11
   * - Metal3
     - +42 / -19
     - +7 / -3
     - Via2 +38 / -16
   * - Metal4
     - +28 / -8
     - +1 / -1
     - Via3 +28 / -10
   * - Metal5
     - +35 / -30
     - none
     - Via4 +17 / -8

The masks that change are therefore Metal2 to Metal5 and Via1 to Via4. Metal1, TopVia1,
TopMetal1, TopVia2 and TopMetal2 are unchanged.

.. list-table:: Timing in the flow's functional view, extracted (ns)
   :header-rows: 1
   :widths: 50 25 25

   * - Figure
     - Before
     - After
   * - Setup / hold, slow
     - 0.382 / 0.344
     - 0.381 / 0.344
   * - Setup / hold, fast
     - 2.889 / 0.130
     - 2.889 / 0.130
   * - ``led_blank`` D, setup / hold
     - 4.808 / 0.377
     - 4.450 / 0.437
   * - ``led_blank`` reset, recovery / removal
     - 4.299 / 1.224
     - 3.504 / 1.491

These are the flow's own figures with ``constraints/func.sdc`` and its extraction, not the
sign-off's, which read run 26's layout at +1.092 ns of setup. The netlist written from the ECO
database was proved equal to a synthesis of the patched RTL, and that synthesis to the patched
RTL, both with ``test_mode`` low. As a check of the check, the base netlist against the patched
synthesis did not pass (no answer, exit 2). The script stops when run a second time on its own
result, and any router report that it cannot read fails it. Not run: the sign-off of the variant,
the scan flush through the changed chain, and the shift and capture timing.

The sign-off's slack, electrical and clocks checks on the ECO variant (``-D
layout_variant=eco_pix_reset``, run on a folder that links the variant's results and run 31's
synthesis) passed 105 of 105, 46 of 46 and 70 of 70 items, with +0.264 ns of setup and +0.136 ns
of hold, against +0.265 ns and +0.136 ns on run 31. The rest of the sign-off was not run.
