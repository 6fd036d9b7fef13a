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

The picture shows the routed chip of run 11 without the top-metal grid: the pad ring, the four
rows of macros and the solver band (upper) and pixel band (lower) between them.

## Status

The design is **not signed off**. The last whole run of the sign-off command on the routed
chip (run 12 in `runs/`) ended in SIGNOFF OPEN, with 28 checks passed and one open; every miss is listed in `signoff/pending` with its figure and
reason, and the table below gives the state of each target. The figures come from the layout built from commit 2c1d77a (the last change to the RTL, constraints and
flow) and judged at commit dfb59e3, unless a row names another run.
The open item is the sign-off's top-layer rule, which counts the bond pads of the 60 chip
ports (their pins lie on TopMetal2) as routing above Metal5. It is listed as a fault of the
check, and `scripts/check_route_layers.py` stands in: every routed signal segment lies on
Metal1 to Metal5. The lane count (N = 4 against a planned size of 32,000 cells) and the SRAM
clock lead (4 of 11 macros below the planned 0.5 ns) are listed as the project's own items.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Setup, every mode, slow corner, 5% OCV | slack >= 0 at 8.333 ns | +0.848 ns | sign-off slack check, run 11 |
| Hold, every mode, slow and fast | slack >= 0 | +0.124 ns (fast) | sign-off slack check, run 11 |
| Slew, capacitance, fanout | Liberty, SDC, fanout 8 | pass | sign-off electrical check, run 11 |
| Port budgets, every mode | as the limits | pass | sign-off sdc check |
| Clock-domain crossings | every crossing listed with its scheme | 26 of 26 | sign-off crossings check, run 12 |
| Core utilization at RTL freeze | 56% | 56.0% (57.1% placed) | placement report of the freeze netlist |
| Outline | never grows | die 2484 x 2484 um, core 1764 um | flow/floorplan.tcl |
| Solver rate (goal solve_rate) | <= 0.0625 | 0.0596 (7,229 cycles a solve, N = 4) | testbench workload |
| Planned size (cells) | 32,000 planned, 64,000 at most | 41,760 (39,334 logic cells) | synthesis |
| Static IR drop at 1.25 times power | 2% | 0.446% on VDD (0.357% at 74.7 mW in the MBIST window, the heavier run) | sign-off ir check of the MBIST power run in mode mbist, and the IR script |
| Scan chains | 8, lengths within 2% | 708 to 711 (0.42%), 5,679 flops, 20 lockup latches | chain report and scan shift simulation |
| Hold buffers | < 8% of standard-cell area | 0.82% | hold-buffer check, run 11 |
| MBIST through the TAP on the routed netlist | March C- passes on all 11 macros | pass; each macro's stuck cell is reported | MBIST simulation, run 11 |
| Control outputs after reset | no X | none in 18,576 samples | four-state reset simulation |
| TopMetal2 spacing | 5 um where wider than 5 um over 50 um | 5.000 um worst | TopMetal2 check |
| Testbench, coverage, mutants | all runs; 90%; 26 of 30 and 14 of 20 | 12 of 12; pass; 27 of 30 and 16 of 20 | sign-off function checks |
| Equivalence | proved | netlist and RTL proved equal, placed netlist with scan proved | sign-off equiv and rtl checks, CI |
| DRC, LVS | no marker | 0 markers (density included); LVS clean | sign-off drc and lvs checks, run 12 |


Power at the typical corner: 74.7 mW in the MBIST window (March C- on all 11 macros,
37.1 mW of it in the macros) against 42.6 mW for the workload in its window of active video,
so MBIST is the heavier workload for the IR figure.

Other open items and limits of what was run:

* The whole sign-off ran on a layout rebuilt from an empty layout folder with the committed
  files, not as one `make signoff` from a fresh clone; `make ci` was run from a fresh clone
  with an empty HOME and passed (9 of 9 steps, about 17 minutes).
* No ECO stage is written; run 11 needed none.
* The gate-level checks run without delays, so lockup-latch hold margins and scan capture are
  not simulated; shift and capture timing is held by the sign-off in those modes.
* Only the workload run exercises real spread profiles; the other runs use identity spreads and
  few lit zones to keep SPI table loading short.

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
checks in every mode. `make test` runs the testbench alone (12 runs, about 30 s). `make gds`
builds the chip from a clean checkout to the GDS in about 15 minutes on 8 cores, `make views`
writes the hand-off views (GDS, LEF, Liberty at slow and fast, netlist, SPEF, SDC), and
`make signoff` rebuilds everything and runs the whole sign-off and the project's own checks.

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
| `tests/cases/` | The project's own inputs for its checks |
| `doc/` | Specification, interface, review |
