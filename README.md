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

The picture shows the routed chip of release 1.3 (run 47) without the top-metal grid: the pad
ring, the four rows of macros, the solver band (upper) and pixel band (lower) between them, and
the SPI receive fence (grey) in the north channel.

## Status

**Release 1.3 is one layout built from the RTL, and it is signed off** (run 47, at commit
660968a, and the release run at 87257f1). The whole sign-off of `signoff/tcon.toml` ended in
**SIGNOFF PASS** (28 checks passed; `--record` wrote its figures to `runs/signoff.csv`, so the
record check did not apply), and `signoff run --release` then ended in **SIGNOFF PASS** (30
checks, lock and record among them). The project's own checks passed 10 of 10, every bad-input
case failed as it must (19 of 19), and CI passed 11 of 11 (`runs/run47-release13.rst`).

The testbench has since gained `+test=dense` (commit 015667f), which lights every zone and uses
couplings that are all nonzero; it catches a fault in the solver's neighbour window that every
other run let pass. With it, the unchanged RTL and a rebuilt layout went through the whole
sign-off again (run 48 at commit 015667f, `runs/run48-dense-test.rst`). It ended in **SIGNOFF
FAIL**: 28 checks passed, the record check among them with every figure equal to run 47's, and
the rtl check failed, having compared the netlist with a second read of the RTL whose
two-dimensional registers found no partners. The rtl check run alone on the same build and commit
passed 7 of 7. The cause was not found. A release run on a quiet machine passed its first 15
checks and was stopped unfinished, for the session's time. Run 48 therefore did not sign off, and
the sign-off of release 1.3 remains run 47's. CI passed 11 of 11 at commit a87517f.

Release 1.3 changes three things from release 1.2:

* **Solve after a short VSYNC gap.** A complete field (at least 8 ZONE_H lines and 18,432 `clk`
  cycles) is solved however soon the next VSYNC follows its last pixel. Where the statistics of
  its last zone row are still being written at that VSYNC, the solve request waits for them
  (specification, Field and frame timing). The zone-segment and zone-row ends of the statistics
  now come with each pixel from the field's own sizes, so a ZONE_SIZE taken at such a VSYNC keeps
  out of the field before it.
* **TAP updates on the falling TCK edge.** The instruction, `scan_mode` and the MBIST START and
  STOP_REQ requests are updated on the falling TCK edge in Update-IR and Update-DR, as IEEE
  1149.1 requires, so TCK may stop low in an update state (interface specification, JTAG TAP).
* **The LED blank on PIX_RESET in the RTL.** Each rise of CONTROL.PIX_RESET sends the blank LED
  transfer that the video time-out and MBIST start send (interface specification, section
  PIX_RESET during video). Release 1.2 made this change in metal on its spare cells; release 1.3
  has it in the RTL, so there is one layout and one sign-off configuration.

The testbench's `+test=gaps` checks the first two: fields that end 2 to 8 pixel clocks before
their next VSYNC must be solved, a ZONE_SIZE written into such a field must leave its solve
intact, and START and SCAN must take effect with TCK stopped low after the falling edge in the
update state. On release 1.2's RTL, with the ECO's patch applied, it fails with 351 errors, and on release 1.3's it passes at
6.667, 8.333 and 10 ns. The layout keeps release 1.2's floorplan, constraints and flow settings,
spare cells included; a metal ECO was weighed and not chosen (the run record says why).

Release 1.2 is commit 08bfec7 (runs 39 to 42, SIGNOFF PASS for the base `tcon` and the ECO
`tcon_eco`, and in release runs). Its metal-only ECO (`flow/eco_pix_reset.tcl`, the patches in
`eco/`, `scripts/check_eco_masks.py` and `signoff/tcon_eco.toml`) stays in the tree, outside the
build and CI, and runs at commit 6f29585 (`make views eco-synth`, `make signoff`), where run 46
signed it off again. Release 1.1 is commit d23834d (runs 29 and 30) and release 1.0 commit
56a3e00 (runs 19 and 20). Earlier releases brought these parts of the design, which release 1.3
keeps:

* **Spare cells** (release 1.2). The layout flow adds 40 groups of spare cells after global
  placement (564 cells, 9,326 um2, 84 scan flops), on a grid over both bands and in the channels
  (specification, section Floorplan and clocking; `flow/spare_cells.tcl`). The spare flops are
  leaves of their clock trees and links of the scan chains.
* **SPI input timing** (release 1.1). A mode 0 host changes `spi_mosi` and `spi_cs_n` at the falling SCLK
  edge, so the 45 ns input budget now counts from that edge in the functional, MBIST and TAP
  modes, which leaves 5 ns to the sampling edge. Every `spi_sclk` register and the logic that
  feeds only them is fenced next to the SPI pads (`flow/place_regions.tcl`). In release 1.1
  `spi_mosi` kept +1.490 ns of setup at slow and `spi_cs_n` +1.437 ns of recovery, where release
  1.0's placement missed by about 0.2 ns against this edge.
* **TDO** (release 1.1). `jtag_tdo` is high impedance outside Shift-IR and Shift-DR, as IEEE 1149.1 requires,
  through the kit's tri-state pad `sg13g2_IOPadTriOut30mA`, enabled on the falling TCK edge with
  the data. The testbench and the gate-level TAP, reset and scan benches check TDO in every TAP
  state. This is the RTL change of release 1.1, frozen at commit a9e7978 (38,945 cells at
  synthesis as the sign-off counts them, 5,606 registers; 0.660 mm2 of cells with scan at global
  placement, which gives 55.8% in the unchanged core).
* **TDO board load** (release 1.1). The kit characterises its tri-state pads for 10 pF at the pad, their own
  0.35 pF included, so the specification now allows 9.5 pF of board load on `jtag_tdo` and 10 pF
  on every other output. Every mode's constraints load TDO with 9.5 pF, and the pad sees 9.85 pF
  at the slow corner, within its tables. The layout was built again from the same netlist, and its
  cells moved by 4.8 um on the median (`runs/run26-tdo-load.rst`).
* **Panel path** (release 1.1). The panel RAM stands at the east end of its row, and the 13 panel output
  registers at the core's east edge by their pads. In release 1.1 the outputs left within 0.181 ns of each
  other against `pnl_clk` at slow (2.187 ns in release 1.0's arrangement, run 21) and kept
  +0.943 ns of hold at fast (`runs/run21-panel-path.rst`, `runs/run26-tdo-load.rst`).


The figures below come from the whole sign-off of run 47 (`signoff run --record`, which wrote
them to `runs/signoff.csv`), its workload power run and the own checks that followed it, unless a
row names another source.

The solver has N = 2 MAC lanes, chosen in release 1.0 by the size rule (36,636 logic cells against
39,412 for N = 4). The routing layer requirement (signal routing on Metal1 to Metal5) is checked
by `scripts/check_route_layers.py`, one of the own checks, since the sign-off's limits carry no
such rule.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Setup, five modes, slow corner, 5% OCV | slack >= 0 at 8.333 ns | +0.544 ns (`u_regs.host_table[0]` to `bus_rdata[11]`, the host read multiplexer) | sign-off slack check |
| Hold, five modes, slow and fast | slack >= 0 | +0.112 ns (fast corner) | sign-off slack check |
| Slew, capacitance, fanout | Liberty, SDC, fanout 8 | 46 of 46 | sign-off electrical check |
| Clock-pin slew at typical | 150 ps | 53 ps | sign-off clocks check |
| Port budgets, every mode | as the limits | pass, 50 of 50 | sign-off sdc check |
| Clock-domain crossings | every crossing listed with its scheme | 26 of 26 | sign-off crossings check |
| Core utilization at RTL freeze | 56% | 55.8% for release 1.3's netlist with scan at global placement, the spares' 9,326 um2 taken out by arithmetic (0.659 mm2 of cells, 1.046 mm2 of macros; 56.1% with the spares); 57.2% placed and 58.1% routed with spares (run 47) | flow/freeze_area.tcl, sign-off placement check |
| Outline (goal die_area_um2) | <= 6,091,024 um2, never grows | 6,091,024 um2: die 2468 um, core 1747.2 x 1750.14 um | sign-off goals check |
| Solver rate (goal solve_rate) | <= 0.0625 | 0.039 (13,352 cycles a solve, N = 2) | sign-off goals check, testbench workload |
| Planned size (cells) | 36,636 logic cells planned, 64,000 at most | 38,773 cells at synthesis (36,566 logic cells, 5,616 registers) | sign-off size check |
| Static IR drop at 1.25 times power | 2% | 0.372% on VDD and 0.289% on VSS at the MBIST power (sign-off); 0.465% on VDD at 1.25 times it (94.86 mW) | sign-off ir check and the IR script |
| Routing layers | signal routing on Metal1 to Metal5 | all 45,824 routed nets on Metal1 to Metal5 | route-layer own check |
| Scan chains | 8, lengths within 2% | 704 to 708 (0.56%), 5,647 flops with 84 spare flops, 17 lockup latches; every chain shifts through, and TDO stays at high impedance | floorplan check and scan shift simulation |
| Hold buffers | < 8% of standard-cell area | 0.68% | hold-buffer check |
| SRAM clock lead (plan) | about 0.5 ns | 0.570 ns or more to the earliest capture flop, on all 11 macros | SRAM clock check |
| MBIST through the TAP on the routed netlist | March C- passes on all 11 macros | pass, DONE 46.7 us after START; each macro's stuck cell is reported; TDO judged in every TAP state | MBIST simulation |
| TDO in every TAP state | high impedance outside Shift-IR and Shift-DR | as specified in the RTL testbench and the gate-level TAP, reset and scan runs | testbench +test=jtag, own simulations |
| TAP updates with TCK stopped low | START and SCAN take effect on the falling TCK edge in Update-DR and Update-IR | as specified on the RTL, synthesized and routed netlists | testbench +test=gaps, sign-off bench and gatesim checks |
| Solve after a short VSYNC gap | a complete field is solved for a VSYNC 2 to 8 pixel clocks after its last pixel, and with a ZONE_SIZE change | as specified on the RTL, synthesized and routed netlists | testbench +test=gaps, sign-off bench and gatesim checks |
| LEDs on a rise of PIX_RESET | blank latched within one LED frame, once, lit again after the restart | as specified on the RTL, synthesized and routed netlists | testbench +test=jtag +then=pixblank, sign-off bench and gatesim checks |
| Control outputs after reset | no X (TDO exactly Z) | none; TDO Z at all 18,576 samples | four-state reset simulation (RTL, synthesized and routed) |
| TopMetal2 spacing | 5 um where wider than 5 um over 50 um | 5.000 um worst | TopMetal2 check |
| Testbench, coverage, mutants | all runs; 90%; 26 of 30 and 14 of 20 | 12 of 12 in 40 s; 98.8% lines, 97.9% branches; 27 of 30 and 19 of 20; with `+test=dense` (run 48): 12 of 12 in 107 s on a loaded machine, the same coverage and survivors | sign-off bench, coverage and mutants checks |
| Equivalence | proved | the final netlist proved equal to the synthesized one and to the RTL; the placed netlist with scan is proved through the synthesized one in CI (run 47's CI at commit efbf18b) | sign-off equiv and rtl checks, `make -f tools/tools.mk equivalence-placed` |
| DRC, LVS | no marker | 0 markers with the kit's extra rules and density; LVS 28 of 28 | sign-off drc and lvs checks |

Power at the typical corner is 75.89 mW in the MBIST window (March C- on all 11 macros, 37.1 mW
of it in the macros) against 45.70 mW for the functional workload in its window of active video
(run 47). MBIST is therefore the heavier workload, and the sign-off's power and IR checks are run
on it, while a second run takes the functional workload for the comparison.

The last violations of a layout are repaired by a scripted ECO stage on the routed database
(see `tools/README.rst`), which keeps 15% of each slew and capacitance limit in hand and runs two
rounds. On release 1.3's layout it repaired five pins near their limits, for 0.002 ns of the
flow's setup estimate (+1.109 to +1.111 ns).

Limits of what was run, and known weaknesses:

* At 20 MHz `jtag_tdo` meets its budget only against the next falling TCK edge, so the chip must
  be the last device of a JTAG chain; sampled on the next rising edge, as a following device
  would, its setup slack is -1.966 ns at slow (integration notes, section Timing at the pins).
* The gate-level checks run without delays, so lockup-latch hold margins and scan capture are
  not simulated; shift and capture timing is held by the sign-off in those modes.
* Only the workload run exercises real spread profiles; the other runs use identity spreads.
  Every run but `+test=dense` lights one zone in 11 or one in 24, to keep SPI table loading
  short. `+test=dense` lights every zone with pixel codes of 80 and up and loads coefficients
  whose 24 couplings are all nonzero, so a neighbour-window position that holds another zone's
  value changes the solutions seen at the LED and panel pins, unless a clamp hides it; the test
  first checks that none of the model's 768 zone values for its pictures is at a clamp. It has
  two pictures, one set of couplings, one zone size (8 x 4) and TARGET_MIX 200, and it runs after
  `+test=solver` in one run, since the sign-off allows 12.
* The reset sweeps of +test=resets see LED transfers of zeros only, because every reset clears
  the field valid bits. The random start of that run relies on the simulator's random reset, and
  the testbench gives each asynchronous reset an edge, because the simulator applies one only on
  an edge.
* The mutants that survive are 4, 5 and 22 of the draw over all modules and 110 of the control
  draw (`cycle_count` never reset, release 1.0's survivor 109 under a new number), answered in
  `runs/run16-mutants.rst` and argued equivalent from the RTL, not proved. Of release 1.3's changed
  lines the sign-off's draw reached one (107, on `px_zone_last`), which was caught. Two faults
  planted by hand in the new logic, a solve request that never waits and the TAP's `scan_mode`
  and START on the rising TCK edge, were both caught by `+test=gaps` (`scripts/bench_faults.sh`,
  run 47). That script takes one plusarg a run, so it cannot run `+test=gaps +then=spi` as one.
  A one-line fault in `solver_mac` that leaves window column 2 (dx = 0) holding its old value at
  a zone row start passes every run but `+test=dense`, which fails on it with 339 errors alone
  and 347 after `+test=solver` at 8.333 ns (LED frames and panel codes). `scripts/bench_faults.sh`
  lists it as its sixth fault, and at 6.667 ns it caught all six (run 48).
* Some checks of the pixel-reset test were never seen to fail, because no fault tried reaches
  them: the LED transfer after a field's VSYNC, the bit gaps inside a cut transfer, a latch after
  fewer than 512 bits, and the test's own guards on its timing. Every other check of that test
  failed on the release 1.1 RTL or on a fault planted in a scratch copy of the RTL.
* The gaps test covers a 75 MHz pixel clock, one line period (68 pixel clocks), ZONE_W 4 and
  gaps of 2 to 8 pixel clocks; gap 1 and longer gaps are not in it. Its size change alters only
  ZONE_H (2 to 4) and writes MEAN_MUL with the same value, so a ZONE_W change and a MEAN_MUL that
  really changes are not covered. Every solve takes 13,323 cycles, so its check rests on
  SOLVER_BUSY, not on SOLVE_CYCLES. The MBIST start with TCK stopped low is judged at one STATUS
  read and by the start's blank LED transfer within 32 `clk` cycles, not against the 4-cycle
  figure, and TCK is held high in Update-IR for only about 125 ns before its falling edge.
* The gaps test fails when it follows another test in the same run: after each of the nine
  tests tried first, its panel check found pixels of 0 against the model (20 to 35 errors). Its
  MBIST run overwrites every table, and the testbench still counts the entries that the test
  before loaded as loaded, so it does not load them again. A `model.forget_tables()` after that
  MBIST run made `+test=fields +then=gaps` pass in a scratch copy; it is not in the testbench
  that run 47 signed off. The test therefore runs first, with `+test=spi` after it, since the
  sign-off allows at most 12 runs.
* The unit benches are not run by any target. `tb/unit/video_tb.sv` does not run as committed:
  its file list lacks a kit cell model, and with that added it reported errors on the release 1.1
  RTL too. `tb/unit/datapath_tb.sv` follows release 1.3's ports, and `tb/unit/control_tb.sv` was
  not brought to the TAP's falling-edge updates; neither was run.
* The testbench's 12 runs took 107 s in the sign-off's bench check of run 48, against the
  plan's 40 s and the sign-off's advice to stay under 40 s, which it gives as a note. Run 48
  shared the machine with CI and other testbench runs (a load of about 11 on 15 cores); in run
  47, without `+test=dense`, they took 40 s. `+test=dense` loads every coefficient word over SPI,
  which takes most of its time, and makes the gate-level and mutant checks longer.
* Measured with spares, the freeze-area script asks for a core 1749.8 um wide against the fixed
  1747.2 um (run 47). The freeze rule counts the freeze netlist only, which has no spares, and the placed
  utilization stays under the 60% limit. The heads of chains 0 and 1 are spare `vid_clk` flops,
  so an ECO that uses them changes a chain's head.
* The sign-off's rtl check rests 514 of 18,977 compare points on 20,000 random cycles, not on a
  proof; the equivalence proofs of the netlists are complete.
* CI's direct proof of the placed netlist against the RTL left 13 bits of the solver's target
  register undecided in release 1.0, so CI proves the placed netlist through the synthesized one
  (the same one-way claim, in two steps). Both equivalence jobs read the tri-state TDO pad as its
  value and its enable.
* CI's time was measured on a 15-core machine shared with other runs, with its thread count set
  to 4, 7 and 8; a machine with only 4 cores was not tried. Most of it is the sign-off's own
  testbench builds, whose C++ holds two files of about 13 MB that take one core half an hour or
  more each on a loaded machine. The sign-off stops a build after 60 minutes, so the bench and
  coverage steps build on two threads (the function and coverage steps took 2,265 and 2,302 s in
  CI at commit a87517f). On one thread each, CI at commit 015667f failed both on that time-out.
* The ECO stage's third round stopped the router's repair with an internal error on both layouts
  of the SPI fence, after the second round had been taken back, so the stage runs two rounds.
* Each sign-off process holds 9 to 11 GB. With several sign-off runs side by side on a 48 GB
  machine, the out-of-memory handler stopped a run twice (runs 36 and 41); the runs that followed
  were started again and passed.
* `make gds` finishes the base's GDS again (seal ring and fill, about 40 minutes) on every call,
  since that step has no inputs hash; the layout stages before it do. Run 47 therefore ran the
  steps of `make signoff` after `make views` by hand.
* The release run leaves out the kit's extra DRC rules, as the sign-off does for a release of over
  10,000 cells; the whole run of run 47 ran them, with no marker.
* The 150 MHz grade is planned, not built (specification, section 150 MHz grade). Release 1.2's
  ECO layout at 6.667 ns misses setup on 170 endpoints (run 45); release 1.3's was not timed there, and with this RTL the LED outputs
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


The RTL of release 1.3 is commit bb6007d, with the pixel-reset blank from commit 81a0668. The RTL
freeze of release 1.1 is commit a9e7978, which lands the TDO change, and release 1.0's freeze was
ba7e11a. The outline is release 1.0's and never grows. Later RTL changes need a reason from a
report, a review or a failing test.

## Building and testing

The test command is

    make ci

which runs, in four lanes side by side, the sign-off command's lock, design and bench checks,
its coverage check and its mutant checks as three runs, and a lane with the chip testbench on the
RTL, synthesis, the layout flow through placement, the placed-design gate, the floorplan check,
the equivalence of the placed netlist with the RTL and the early constraint checks in every mode.
It uses every core of the machine unless `THREADS` is given, and gives the mutants at least four.
From a fresh clone with an empty HOME and a build folder of its own, on a 15-core machine with
`THREADS=8`, the four lanes passed in 990 s at commit b7a845b (release 1.1), and all 11 steps
passed in 3,495 s at commit efbf18b (release 1.3, run 47), while a release run of the sign-off
shared the machine, and in 3,699 s at commit a87517f (run 48), beside a whole sign-off run. The
testbench builds of the bench, coverage and function steps, on two threads each since commit
1e431a6, took most of that time, so CI is over its 20-minute aim on a shared machine.
`make test` runs the testbench alone (12 runs, 107 s in the sign-off of run 48 on a loaded
machine, after a build of several minutes).
`make test PERIOD_NS=6.667` runs it at another core clock period, which every time and setting of
the testbench follows, and `scripts/bench_faults.sh` plants six faults in a copy of the RTL that
the testbench must catch at 6.667 ns. The gate-level scripts take `--period` as well. `make
grade-timing` times the routed layout at 6.667 ns, the 150 MHz grade's clock, after `make
signoff` has extracted it.

`make views` builds the layout from a clean checkout to the GDS and writes the hand-off views
(GDS, LEF, Liberty at slow and fast, netlist, SPEF at the three sign-off corners and an SDC for
each mode; see the integration notes, section Hand-off views). It took 24 minutes on 8 threads in
run 47, most of it in the metal fill. `make signoff` rebuilds everything and runs the whole
sign-off, the functional workload's power run, the project's own checks and their bad-input
cases; `SIGNOFF_FLAGS=--record` writes the figures of a layout that moved them to
`runs/signoff.csv`. `make own-checks` and `make own-cases` run the last two alone on a built
chip; each own check must fail its bad input.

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
| `flow/` | Floorplan, pad ring, power grid, scan, spare cells, clock tree, routing and GDS scripts and settings; release 1.2's metal-only ECO script |
| `eco/` | Patches of release 1.2's RTL and testbench for its metal-only fix, which apply at commit 6f29585 and are not used by the build |
| `signoff/` | Sign-off configuration, the specification's limits and the pending list |
| `scripts/` | CI and the project's own checks |
| `runs/` | Table of the layout runs and a record of each run that decided something |
| `tests/cases/` | Bad inputs for the own checks, and the script that makes those that depend on the layout |
| `doc/` | Specification, interface, review, integration notes with the test pin map |
