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

The picture shows the routed chip of run 16 without the top-metal grid: the pad ring, the four
rows of macros and the solver band (upper) and pixel band (lower) between them.

## Status

The design is **not signed off**. `make signoff` from a clean checkout of commit abd3229 (run 16
in `runs/`) rebuilt the chip and ended in SIGNOFF OPEN: 29 checks passed and one item is open.
The figures below come from that run unless a row names another. The layout is the one built
by the flow of commit a04c95b, the last change to the RTL, constraints or flow.

The open item is the routing check's top-layer rule. The check counts ports, and each of the
60 chip ports is a bond pad of the kit with its pin on TopMetal2, so the locked limit of Metal5
cannot hold for a padded chip. It is listed in `signoff/pending` as a limit that misstates the
requirements, which ask for signal routing on Metal1 to Metal5. `scripts/check_route_layers.py`
stands in: every routed segment of the 48,881 signal nets lies on Metal1 to Metal5. The lane
count (N = 4 against a planned size of 32,000 cells) is listed there as the project's own item.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Setup, five modes, slow corner, 5% OCV | slack >= 0 at 8.333 ns | +0.797 ns | sign-off slack check |
| Hold, five modes, slow and fast | slack >= 0 | +0.114 ns (fast) | sign-off slack check |
| Slew, capacitance, fanout | Liberty, SDC, fanout 8 | pass, 46 of 46 | sign-off electrical check |
| Clock-pin slew at typical | 150 ps | 62 ps | sign-off clocks check |
| Port budgets, every mode | as the limits | pass | sign-off sdc check |
| Clock-domain crossings | every crossing listed with its scheme | 26 of 26 | sign-off crossings check |
| Core utilization at RTL freeze | 56% | 56.0% (57.1% placed) | placement report of the freeze netlist |
| Outline | never grows | die 2484 x 2484 um, core 1764 um | flow/floorplan.tcl |
| Solver rate (goal solve_rate) | <= 0.0625 | 0.0596 (7,229 cycles a solve, N = 4) | testbench workload |
| Planned size (cells) | 32,000 planned, 64,000 at most | 41,760 (39,412 logic cells) | synthesis, sign-off size check |
| Static IR drop at 1.25 times power | 2% | 0.448% on VDD (0.359% at 74.77 mW, MBIST, the heavier run) | sign-off ir check and the IR script |
| Scan chains | 8, lengths within 2% | 708 to 711 (0.42%), 5,679 flops, 20 lockup latches | floorplan check and scan shift simulation |
| Hold buffers | < 8% of standard-cell area | 0.83% | hold-buffer check |
| SRAM clock lead (plan) | about 0.5 ns | 0.588 to 1.298 ns | SRAM clock check |
| MBIST through the TAP on the routed netlist | March C- passes on all 11 macros | pass; each macro's stuck cell is reported | MBIST simulation |
| Control outputs after reset | no X | none | four-state reset simulation (RTL, synthesized and routed) |
| TopMetal2 spacing | 5 um where wider than 5 um over 50 um | 5.000 um worst | TopMetal2 check |
| Testbench, coverage, mutants | all runs; 90%; 26 of 30 and 14 of 20 | 12 of 12; 98.6% lines, 95.8% branches; 27 of 30 and 16 of 20 | sign-off bench, coverage and mutants checks |
| Equivalence | proved | netlist and RTL proved equal, placed netlist with scan proved | sign-off equiv and rtl checks, CI |
| DRC, LVS | no marker | 0 markers (density included); LVS clean | sign-off drc and lvs checks |

Power at the typical corner is 74.77 mW in the MBIST window (March C- on all 11 macros,
37.1 mW of it in the macros) against 42.69 mW for the functional workload in its window of
active video. MBIST is therefore the heavier workload, and the sign-off's power and IR checks
are run on it, while a second run takes the functional workload for the comparison.

The last violations of a layout are repaired by a scripted ECO stage on the routed database
(see `tools/README.rst`). On this layout it found nothing to repair. Forced on a copy of the run
11 database (run 13), it gained hold as aimed but read setup about 0.10 ns better than the
sign-off, so its setup margin is 0.15 ns.

Limits of what was run, and known weaknesses:

* The gate-level checks run without delays, so lockup-latch hold margins and scan capture are
  not simulated; shift and capture timing is held by the sign-off in those modes.
* Only the workload run exercises real spread profiles; the other runs use identity spreads and
  few lit zones to keep SPI table loading short.
* The sign-off's rtl check compares with test_mode at 0, and 609 of its 19,322 compare points
  rest on 20,000 random cycles rather than a proof.
* The 12 testbench runs took 40.5 s in the sign-off run, with the machine loaded, against the
  plan's 40 s; alone they take about 30 s.
* The clock-tree slew script of the plan applies only where the constraints limit clock-path
  slew. They do not, so the own check only confirms that no constraints file does.
* The SRAM clock check fails a macro only when it is clocked after its capture flops; the
  planned 0.5 ns lead is reported, not enforced. The hold-buffer check counts cells by name and
  delay-cell master. The floorplan and chain check reads the placed DEF, before the clock tree
  and repair. The IR script judges the heavier run's drop only.

RTL freeze is declared at commit d73f76b. The outline was set at RTL freeze from 56%
core utilization, measured on the placed freeze netlist (standard cells with scan, before the
clock tree and repair, and the macros, over the core): core 1764 um square, die 2484 um square,
die area 6,170,256 um2. Later RTL changes need a reason from a report, a review or a failing
test.

## Building and testing

The test command is

    make ci

which runs the chip testbench on the RTL, the sign-off command's lock, design, bench and
mutant checks, synthesis, the layout flow through placement, the placed-design gate, the
floorplan check, the equivalence of the placed netlist with the RTL and the early constraint
checks in every mode. It passed from a fresh clone with an empty HOME at commit c7669fc
(9 of 9 steps, 12 minutes on 8 cores). `make test` runs the testbench alone (12 runs, about
30 s). `make gds` builds the chip from a clean checkout to the GDS in about 20 minutes on
8 cores, most of it in the metal fill, and `make views` writes the hand-off views (GDS, LEF,
Liberty at slow and fast, netlist, SPEF, SDC). `make signoff` rebuilds everything, runs the
whole sign-off, the functional workload's power run, the project's own checks and the
bad-input cases, in about 92 minutes on 8 cores. `make own-checks` and `make own-cases` run
the last two alone on a built chip; each own check must fail its bad input.

`build/` is the build folder. Make it a link to a folder of your own (for example under
`/var/cache`) before the first build; it is never committed.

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
| `flow/` | Floorplan, pad ring, power grid, scan, clock tree, routing and GDS scripts and settings |
| `signoff/` | Sign-off configuration, the specification's limits and the pending list |
| `scripts/` | CI and the project's own checks |
| `runs/` | Table of the layout runs and a record of each run that decided something |
| `tests/cases/` | Bad inputs for the own checks, and the script that makes those that depend on the layout |
| `doc/` | Specification, interface, review |
