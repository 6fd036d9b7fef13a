=========================================
Run 13: ECO stage on the routed database
=========================================

The flow gained an ECO stage between detailed routing and the finish stage
(``make -f flow/flow.mk eco``, see ``tools/README.rst``). It reads
``5_route.odb``, extracts, and reads the worst setup and hold slack of the flow
mode at the slow and fast corners and the core pins over the slew, capacitance
and fan-out limits. Where one misses, the router's repair of routed timing
resizes and buffers, routes the touched nets again and extracts again, and the
fillers are laid again. The stage writes ``6_1_fill.odb``, which the finish
stage takes, and ``build/tcon/eco.rpt``.

On the routed database of run 11 the stage found nothing to repair, so the
database passed through unchanged::

    eco: before: worst setup 0.952 ns, hold 0.070 ns (slow setup 0.95 hold 0.20, fast setup 3.09 hold 0.07); 0 pins over limits
    eco: nothing to repair at setup margin 0.05 ns and hold margin 0.03 ns; the database passes through unchanged

The 22 output pads' board-side pins, which carry the 10 pF board load, are
over their Liberty limits in the flow's view too. The stage leaves them out of
its count, since the sign-off holds them to the pads' delay tables.

Forced repair
-------------

To see the repair work, the stage was run on a copy of the same database
(flow variant ``eco_demo``, built by hand from the base variant's
``5_route.odb``) with aims of 0.2 ns for hold and 1.0 ns for setup. The copy
then went through the finish stage and the sign-off's slack and electrical
checks (``signoff run signoff/tcon.toml -D layout_variant=eco_demo --only
slack,electrical``).

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 11 database
     - After the forced ECO
   * - Setup, stage's extraction (ns)
     - +0.952
     - +1.057
   * - Hold, stage's extraction (ns)
     - +0.070
     - +0.199
   * - Setup, sign-off slack check (ns)
     - +0.848
     - +0.846
   * - Hold, sign-off slack check (ns)
     - +0.124
     - +0.179
   * - Cells other than fillers
     - 48,795
     - 52,633
   * - Wiring faults after the ECO
     - not run
     - 0
   * - Sign-off electrical check
     - 46 of 46
     - 46 of 46

All three rounds were kept. Hold gained at sign-off as aimed, 0.02 ns short of
the stage's own figure. The setup gain did not carry to the sign-off, which
reads setup about 0.10 ns worse than the stage at the slow corner. The stage's
margins were therefore set to 0.15 ns for setup and 0.03 ns for hold after this
run. The forced copy is not the chip and was not taken to a GDS, DRC or LVS;
the 3,838 added cells show that an aim far above the need costs area.
