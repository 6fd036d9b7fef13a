# Wulfenite-TCON

Wulfenite-TCON is a field-sequential LCD controller with local dimming for a 640 x 480
head-up display panel with a 16 x 8-zone RGB LED backlight. It measures each zone of every
colour field, solves the LED intensities with eight Gauss-Seidel sweeps, sends them over a
four-lane serial link, and compensates each pixel for the backlight that the panel will see.
The chip is built in IHP SG13G2 with a 120 MHz core clock, 11 SRAM macros and 80 pads.
The specification is [doc/spec.rst](doc/spec.rst), the pins and registers are in
[doc/interface.rst](doc/interface.rst), and the review of the plan is
[doc/design_review.rst](doc/design_review.rst).

![Routed chip](doc/figures/tcon_routed.png)

The picture shows the routed chip of release 1.2, the ECO layout of run 34, without the top-metal
grid: the pad ring, the four rows of macros, the solver band (upper) and pixel band (lower)
between them, and the SPI receive fence (grey) in the north channel.

## Status

**Release 1.2's layout is unchanged, and its testbench now runs at any core clock from 120 to
150 MHz** (commit 41c30f4, the testbench; `make test PERIOD_NS=6.667`). Every time-out, window,
wait and tolerance of the testbench follows the period it is given, and its 12 runs and the ECO's
`+test=jtag +then=pixblank` pass at 8.333, 7.407 and 6.667 ns, as do MBIST through the TAP, scan
shift and the reset bench on release 1.2's routed ECO netlist (`runs/run43-bench-any-clock.rst`).
With that testbench, `make signoff` in a clean clone at commit 31ff592 (run 46) ended in
**SIGNOFF PASS** for `tcon` (29 checks) and `tcon_eco` (30 checks) on layouts whose DEF and
netlists are byte for byte release 1.2's, and no sign-off figure moved. The own checks passed
10 of 10 on the base and 11 of 11 on the ECO, and every bad-input case failed as it must (19 of
19 and 22 of 22; `runs/run46-signoff-new-bench.rst`). The 150 MHz grade is planned and not built: release 1.2's
layout timed at 6.667 ns misses setup on 170 endpoints (run 45), and the plan, with its review,
is in the specification, section 150 MHz grade, and the design review.

**Release 1.2 is commit 08bfec7, and it is signed off.** `make signoff` from a fresh
clone of it, with an empty build folder of its own (run 39), built the base and the ECO and ended
in **SIGNOFF PASS** for both configurations: the base as `tcon` (29 checks passed) and the ECO as
`tcon_eco` (30 passed, with its frozen table and its goals of zero cells added, removed, resized
and moved). The project's own checks passed on both layouts (10 of 10 and 11 of 11), and every
bad-input case failed as it must (16 of 16 and 19 of 19). `signoff run --release` ended in
**SIGNOFF PASS** for the ECO (run 40, 31 checks passed) and for the base (run 42, 30 passed), after the out-of-memory
handler had stopped the base's first release run (run 41)
(`runs/run39-release.rst`). The routed DEF and netlists of run 39 are byte for byte those of the
main build, in which the release runs ran. Commits after 08bfec7 change no RTL, constraint or
layout setting: they bring the testbench at any clock, the gate-level benches' `--period`, the
timing analysis of run 45 and the documents.

Release 1.2 changes three things from release 1.1. The RTL, the constraints and the floorplan are
release 1.1's.

* **Spare cells.** The layout flow adds 40 groups of spare cells after global placement (564
  cells, 9,326 um2, 84 scan flops), on a grid over both bands and in the channels
  (specification, section Floorplan and clocking; `flow/spare_cells.tcl`). The spare flops are
  leaves of their clock trees and links of the scan chains, which now hold 704 to 705 flops.
  Placed utilization is 57.3% with spares, and the freeze utilization is unchanged at 55.8%.
  This base layout is signed off as `tcon` (`signoff/tcon.toml`).
* **The LED blank on PIX_RESET, made in metal.** Each rise of CONTROL.PIX_RESET now sends the
  blank LED transfer that the video time-out and MBIST start send, so a head-up display no longer
  lights a stale field over a dark panel (interface specification, section PIX_RESET during
  video). The RTL and testbench changes stand as patches in `eco/`, which make applies to a copy.
  `flow/eco_pix_reset.tcl` makes the fix on the base's routed database with four spare cells of
  one group: no cell added, removed, moved or resized, 9 nets rerouted by the script and 5 more
  moved by the router, 1,083 um of wire added. The masks of Metal2 to Metal5 and Via1 to Via4
  change, and Metal1, the front end and the power grid on TopMetal1 and TopMetal2 stay. The ECO
  has its own sign-off configuration (`signoff/tcon_eco.toml`) with the same limits, a frozen
  table on the base and targets of zero cells added, removed, resized and moved.
* **The part.** The hand-off views (`make views`) are those of the ECO chip, whose GDS is the
  release 1.2 part (integration notes, section Hand-off views). The base layout lacks the fix.

Release 1.1 is commit d23834d (runs 29 and 30, SIGNOFF PASS) and release 1.0 commit 56a3e00
(runs 19 and 20, SIGNOFF PASS). Release 1.1 changed four things from release 1.0:

* **SPI input timing.** A mode 0 host changes `spi_mosi` and `spi_cs_n` at the falling SCLK
  edge, so the 45 ns input budget now counts from that edge in the functional, MBIST and TAP
  modes, which leaves 5 ns to the sampling edge. Every `spi_sclk` register and the logic that
  feeds only them is fenced next to the SPI pads (`flow/place_regions.tcl`). `spi_mosi` keeps
  +1.490 ns of setup at slow and `spi_cs_n` +1.437 ns of recovery, where release 1.0's placement
  missed by about 0.2 ns against this edge.
* **TDO.** `jtag_tdo` is high impedance outside Shift-IR and Shift-DR, as IEEE 1149.1 requires,
  through the kit's tri-state pad `sg13g2_IOPadTriOut30mA`, enabled on the falling TCK edge with
  the data. The testbench and the gate-level TAP, reset and scan benches check TDO in every TAP
  state. This is the RTL change of release 1.1, frozen at commit a9e7978 (38,945 cells at
  synthesis as the sign-off counts them, 5,606 registers; 0.660 mm2 of cells with scan at global
  placement, which gives 55.8% in the unchanged core).
* **TDO board load.** The kit characterises its tri-state pads for 10 pF at the pad, their own
  0.35 pF included, so the specification now allows 9.5 pF of board load on `jtag_tdo` and 10 pF
  on every other output. Every mode's constraints load TDO with 9.5 pF, and the pad sees 9.85 pF
  at the slow corner, within its tables. The layout was built again from the same netlist, and its
  cells moved by 4.8 um on the median (`runs/run26-tdo-load.rst`).
* **Panel path.** The panel RAM stands at the east end of its row, and the 13 panel output
  registers at the core's east edge by their pads. The outputs leave within 0.181 ns of each
  other against `pnl_clk` at slow (2.187 ns in release 1.0's arrangement, run 21) and keep
  +0.943 ns of hold at fast (`runs/run21-panel-path.rst`, `runs/run26-tdo-load.rst`).

The figures below come from the whole sign-off of run 33 (base) and runs 34 and 35 (ECO) in the
main build, which runs 39 and 46 from clean checkouts gave again (their record checks held every recorded
figure to them), and from the own checks of run 39, unless a row names another source.

The solver has N = 2 MAC lanes, chosen in release 1.0 by the size rule (36,636 logic cells against
39,412 for N = 4). The routing layer requirement (signal routing on Metal1 to Metal5) is checked
by `scripts/check_route_layers.py`, one of the own checks, since the sign-off's limits carry no
such rule. Where the base and the ECO differ, the table gives the ECO first.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Setup, five modes, slow corner, 5% OCV | slack >= 0 at 8.333 ns | ECO +0.264 ns, base +0.265 ns (`rst_n` into the `vid_clk` reset synchronizer's scan bypass, an 8.333 ns bound) | sign-off slack check |
| Hold, five modes, slow and fast | slack >= 0 | +0.136 ns (fast corner) | sign-off slack check |
| Slew, capacitance, fanout | Liberty, SDC, fanout 8 | 46 of 46; the TDO pad sees 9.85 pF against its tables' 10 pF | sign-off electrical check |
| Clock-pin slew at typical | 150 ps | 64 ps | sign-off clocks check |
| Port budgets, every mode | as the limits | pass, 50 of 50 | sign-off sdc check |
| Clock-domain crossings | every crossing listed with its scheme | 26 of 26 | sign-off crossings check |
| Core utilization at RTL freeze | 56% | 55.8% for the 1.1 freeze netlist (0.660 mm2 of cells, 1.046 mm2 of macros), unchanged by the spares; 57.3% placed and 58.2% routed with spares | flow/freeze_area.tcl, sign-off placement check |
| Outline (goal die_area_um2) | <= 6,091,024 um2, never grows | 6,091,024 um2: die 2468 um, core 1747.2 x 1750.14 um | sign-off goals check |
| Solver rate (goal solve_rate) | <= 0.0625 | 0.039 (13,352 cycles a solve, N = 2) | sign-off goals check, testbench workload |
| Planned size (cells) | 36,636 logic cells planned, 64,000 at most | ECO 38,901 cells at synthesis of the patched RTL (36,477 logic cells), base 38,945 (36,515) | sign-off size check |
| ECO cells (goals) | 0 added, removed, resized or moved | 0, 0, 0, 0; 14 nets rerouted | sign-off frozen and goals checks of `tcon_eco` |
| ECO masks | Metal2 to Metal5 and Via1 to Via4 only | those 12 layer/datatype pairs of 58 differ from the base, all others equal | ECO mask own check |
| Static IR drop at 1.25 times power | 2% | 0.378% on VDD and 0.285% on VSS at the MBIST power (sign-off); 0.473% on VDD at 1.25 times it on both layouts (94.75 mW ECO, 94.44 mW base; run 39) | sign-off ir check and the IR script |
| Routing layers | signal routing on Metal1 to Metal5 | all 46,215 routed nets of the ECO (46,212 of the base) on Metal1 to Metal5 | route-layer own check |
| Scan chains | 8, lengths within 2% | 704 to 705 (0.14%), 5,637 flops with 84 spare flops, 17 lockup latches; every chain shifts through, and TDO stays at high impedance | floorplan check and scan shift simulation |
| Hold buffers | < 8% of standard-cell area | 0.75% | hold-buffer check |
| SRAM clock lead (plan) | about 0.5 ns | 0.590 ns or more to the earliest capture flop, on all 11 macros | SRAM clock check |
| MBIST through the TAP on the routed netlist | March C- passes on all 11 macros | pass, DONE 46.7 us after START; each macro's stuck cell is reported; TDO judged in every TAP state; also at a 6.667 and 7.407 ns clk on the ECO's routed netlist (DONE 40.1 us, run 44) | MBIST simulation |
| TDO in every TAP state | high impedance outside Shift-IR and Shift-DR | as specified in the RTL testbench and the gate-level TAP, reset and scan runs | testbench +test=jtag, own simulations |
| LEDs on a rise of PIX_RESET (ECO) | blank latched within one LED frame, once, lit again after the restart | as specified on the patched RTL and on the ECO's synthesized and routed netlists, each from four initial states (runs 39 and 40) | testbench +test=jtag +then=pixblank, sign-off bench and gatesim checks of `tcon_eco` |
| Control outputs after reset | no X (TDO exactly Z) | none; TDO Z at all 18,577 samples | four-state reset simulation (RTL, synthesized and routed) |
| TopMetal2 spacing | 5 um where wider than 5 um over 50 um | 5.000 um worst | TopMetal2 check |
| Testbench, coverage, mutants | all runs; 90%; 26 of 30 and 14 of 20 | 12 of 12 on each, and at 7.407 and 6.667 ns on the RTL and the patched RTL (run 43); 58 to 80 s for the 12 runs on a loaded machine; 98.8% lines, 97.9% branches; 27 of 30 and 18 of 20, on the base RTL and on the patched RTL | sign-off bench, coverage and mutants checks |
| Equivalence | proved | each netlist proved equal to its synthesis and RTL (the ECO's to the patched RTL's); the placed netlist with scan is proved through the synthesized netlist | sign-off equiv and rtl checks, `make -f tools/tools.mk equivalence-placed` |
| DRC, LVS | no marker | 0 markers with the kit's extra rules and density on both layouts; LVS 28 of 28 | sign-off drc and lvs checks |

Power at the typical corner is 75.80 mW in the MBIST window for the ECO and 75.55 mW for the base
(March C- on all 11 macros, 37.1 mW of it in the macros) against 45.02 mW (release 1.1, run 29) for the functional
workload in its window of active video. MBIST is therefore the heavier workload, and the
sign-off's power and IR checks are run on it, while a second run takes the functional workload
for the comparison.

The last violations of a layout are repaired by a scripted ECO stage on the routed database
(see `tools/README.rst`), which keeps 15% of each slew and capacitance limit in hand and runs two
rounds. On the final layout it repaired four pins near their limits, for 0.01 ns of the flow's
setup estimate.

Limits of what was run, and known weaknesses:

* At 20 MHz `jtag_tdo` meets its budget only against the next falling TCK edge, so the chip must
  be the last device of a JTAG chain; sampled on the next rising edge, as a following device
  would, its setup slack is -1.966 ns at slow (integration notes, section Timing at the pins).
* The gate-level checks run without delays, so lockup-latch hold margins and scan capture are
  not simulated; shift and capture timing is held by the sign-off in those modes.
* Only the workload run exercises real spread profiles; the other runs use identity spreads and
  few lit zones to keep SPI table loading short.
* The reset sweeps of +test=resets see LED transfers of zeros only, because every reset clears
  the field valid bits. The random start of that run relies on the simulator's random reset, and
  the testbench gives each asynchronous reset an edge, because the simulator applies one only on
  an edge.
* The mutants that survive are those of release 1.0 (4, 5, 22, 109 and 112), on the base RTL and
  on the patched RTL alike, answered in `runs/run16-mutants.rst` and argued equivalent from the
  RTL, not proved. The sign-off drew no mutant in the ECO's changed lines. Eight drawn by hand in
  a scratch copy (stuck, inverted and swapped operators on the delayed PIX_RESET and its rise
  term) were run once: seven were caught, and the eighth, the delayed copy resetting to 1, passes
  every run and is argued equivalent, because the start-up blank comes in the same cycle.
* Some checks of the pixel-reset test were never seen to fail, because no fault tried reaches
  them: the LED transfer after a field's VSYNC, the bit gaps inside a cut transfer, a latch after
  fewer than 512 bits, and the test's own guards on its timing. Every other new check failed on
  the release 1.1 RTL or on a fault planted in a scratch copy of the patched RTL.
* The unit bench `tb/unit/video_tb.sv` is not run by any target and does not run as committed:
  its file list lacks a kit cell model, and with that added it reports errors on the release 1.1
  RTL too. The ECO patch only ties its new `pix_reset` input low.
* The testbench's 12 runs take 58 to 80 s on a loaded machine (58 s base and 64 s ECO in run
  39), against the plan's 40 s, which makes the sign-off's gate-level and mutant runs slower. The
  ECO's test adds about 4 s.
* The spare groups lengthened the worst setup path, the 8.333 ns bound on `rst_n` into the
  `vid_clk` reset synchronizer's bypass, from over 1 ns of slack to +0.265 ns. It meets its bound
  and was not changed.
* The sign-off's frozen check holds the top metals and their vias on the ECO, not Metal1, because
  it counts Via1 cuts with Metal1 and the fix lands new cuts on the spare cells' pins. The own
  mask check holds the Metal1 mask.
* Measured with spares, the freeze-area script asks for a core 1749.6 um wide against the fixed
  1747.2 um. The freeze rule counts the freeze netlist only, which has no spares, and the placed
  utilization stays under the 60% limit. The heads of chains 0 and 1 are spare `vid_clk` flops,
  so an ECO that uses them changes a chain's head.
* The sign-off's rtl check rests 518 of 18,947 compare points on 20,000 random cycles, not on a
  proof; the equivalence proofs of the netlists are complete.
* CI's direct proof of the placed netlist against the RTL left 13 bits of the solver's target
  register undecided in release 1.0, so CI proves the placed netlist through the synthesized one
  (the same one-way claim, in two steps). Both equivalence jobs read the tri-state TDO pad as its
  value and its enable.
* CI's time was measured on a 15-core machine shared with other runs, with its thread count set
  to 4 and 7; a machine with only 4 cores was not tried. About 9 minutes of it are the sign-off's
  own testbench builds, which each compile one large file on one core.
* The ECO stage's third round stopped the router's repair with an internal error on both layouts
  of the SPI fence, after the second round had been taken back, so the stage runs two rounds.
* Each sign-off process holds 9 to 11 GB, so `make signoff`, which runs two side by side, needs
  about 25 GB with its DRC and testbench builds. With more sign-off runs beside it on a 48 GB
  machine, the out-of-memory handler stopped a run twice (runs 36 and 41); the runs that
  followed were started again and passed.
* `make gds` finishes the base's GDS again (seal ring and fill, about 40 minutes) on every call,
  since that step has no inputs hash; the layout stages before it and the ECO's layout do.
* The release run leaves out the kit's extra DRC rules, as the sign-off does for a release of over
  10,000 cells; the whole run of `make signoff` ran them, with no marker.
* The 150 MHz grade is planned, not built (specification, section 150 MHz grade). Release 1.2's
  layout at 6.667 ns misses setup on 170 endpoints (run 45), and with this RTL the LED outputs
  lead `led_clk` by 26.67 ns against the 30 ns budget. The timing of run 45 uses the parasitics
  of the ECO's sign-off; the layout flow's own extraction gives -2.226 ns and 214 misses instead,
  a gap that was not looked into.
* At a clk above about 125 MHz the five SPI accesses that `+test=mbist` makes during a run
  outlast it, so the last one or two move to a third MBIST run. The MBIST power window still
  ends at the first poll that sees DONE, so at 7.407 ns it holds 4.5 us of idle after the run.
  A probe that opened the tables to the host during MBIST survived at 8.333 and 6.667 ns; it is
  argued equivalent, since the bus answers a table access with zero while MBIST runs, not proved.
  The scan bench runs on the tester clock and reads no core period.
* The clock-tree slew script of the plan applies only where the constraints limit clock-path
  slew. They do not, so the own check only confirms that no constraints file does.
* The SRAM clock check fails a macro only when it is clocked after its capture flops; the
  planned 0.5 ns lead is reported, not enforced. The hold-buffer check counts cells by name and
  delay-cell master. The floorplan and chain check reads the placed DEF, before the clock tree
  and repair. The IR script judges the heavier run's drop only.

The RTL freeze of release 1.1 is commit a9e7978, which lands the TDO change; release 1.0's freeze
was ba7e11a. The outline is release 1.0's and never grows. Later RTL changes need a reason from
a report, a review or a failing test.

## Building and testing

The test command is

    make ci

which runs, in five lanes side by side, the sign-off command's lock, design and bench checks,
its coverage check and its mutant checks as three runs, the design and bench checks of the ECO's
configuration on the patched sources, and a lane with the chip testbench on the RTL, synthesis,
the layout flow through placement, the placed-design gate, the floorplan check, the equivalence
of the placed netlist with the RTL and the early constraint checks in every mode. It uses every
core of the machine unless `THREADS` is given, and gives the mutants at least four.
From a fresh clone with an empty HOME and a build folder of its own, on a 15-core machine with
`THREADS=8`, the four lanes of release 1.1 passed in 990 s at commit b7a845b. With the ECO lane, every one of the 13 steps passed in 3,715 s
with `THREADS=6` at commit bf03efe, while four sign-off runs shared the machine. The ECO lane's
testbench build on one core took all of that time, so CI is over its 20-minute aim on a shared
machine. It was not timed alone.
`make test` runs the testbench alone (12 runs, 35 to 80 s depending on the machine's load, after
a build of two to three minutes). `make test PERIOD_NS=6.667` runs it at another core clock
period, which every time and setting of the testbench follows, and `scripts/bench_faults.sh`
plants five faults in a copy of the RTL that the testbench must catch at 6.667 ns. The
gate-level scripts take `--period` as well. `make grade-timing` times the ECO's routed layout at
6.667 ns, the 150 MHz grade's clock, after `make signoff` has extracted it.

`make gds` builds the base layout from a clean checkout to the GDS in about 25 minutes on 8
cores, most of it in the metal fill. `make eco-layout` then makes the ECO on it and finishes its
GDS, and `make views` writes the hand-off views of the ECO chip (GDS, LEF, Liberty at slow and
fast, netlist, SPEF at the three sign-off corners and an SDC for each mode; see the integration
notes, section Hand-off views). `make eco-bench` runs the testbench on the sources patched for
release 1.2's fix (`eco/`), and `make eco-synth` synthesizes them. `make signoff` rebuilds
everything and runs, for the base (`tcon`) and the ECO (`tcon_eco`) side by side, the whole
sign-off, the functional workload's power run and the project's own checks, and then the
bad-input cases of both layouts. `make own-checks` and `make own-cases` run the last two alone
on a built chip (`LAYOUT_VARIANT=eco_pix_reset` for the ECO); each own check must fail its bad
input.

`build/` is the build folder. Make it a link to a folder of your own (for example under
`/var/cache`) before the first build, or give another folder as `BUILD` (`make signoff
BUILD=/var/cache/tcon`); every step, the sign-off included, follows it. It is never committed.

## Tools

The project needs the installed `signoff` command (its sign-off) and the four tools described
in [tools/README.rst](tools/README.rst), which also gives their versions and which tool runs
each step. Everything that names those tools lives in `tools/`. The rest are open tools:
OpenROAD-flow-scripts with the ihp-sg13g2 platform, OpenROAD, Yosys, Verilator and KLayout,
with the IHP SG13G2 kit in `$PDK_ROOT`.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file; top `tcon_chip` with the pad ring and `u_core` |
| `model/`, `tb/` | Reference model and the chip testbench; `tb/unit/` unit benches, `tb/gate/` gate-level benches, `tb/cells/` simulation models of kit cells |
| `constraints/` | SDC for each mode (func, mbist, tap, shift, capture) and for the layout flow |
| `flow/` | Floorplan, pad ring, power grid, scan, spare cells, clock tree, routing, GDS and metal-only ECO scripts and settings |
| `eco/` | Patches of the RTL and testbench for release 1.2's metal-only fix, applied to a copy |
| `signoff/` | Sign-off configuration, the specification's limits and the pending list |
| `scripts/` | CI and the project's own checks |
| `runs/` | Table of the layout runs and a record of each run that decided something |
| `tests/cases/` | Bad inputs for the own checks, and the script that makes those that depend on the layout |
| `doc/` | Specification, interface, review, integration notes with the test pin map |
