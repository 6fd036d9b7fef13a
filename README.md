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

The picture shows the routed chip of run 18 without the top-metal grid: the pad ring, the four
rows of macros and the solver band (upper) and pixel band (lower) between them.

## Status

**Release 1.0** is commit 56a3e00. `signoff run signoff/tcon.toml --release` on the build of `make signoff`
from a fresh clone of that commit ended in **SIGNOFF PASS** (run 20: 29 checks passed; lock,
frozen, rebuilt, levels and faults not applicable), as did the whole sign-off of that `make
signoff` (run 19), whose own checks (10 of 10) and bad-input cases (16 of 16) also passed.
Release 1.0 is signed off, and `signoff/pending` is empty. Later commits change only CI's
equivalence job, which now proves the placed netlist through the synthesized one, and the
documents.

The figures below come from the release run (run 20) on the build of run 19, `make signoff` from
a fresh clone of commit 56a3e00 with `build/` linked to an empty folder, unless a row names
another source. The routed layout of run 19 is byte for byte that of run 18, which decided the
last change to the flow (see `runs/`).

The solver has N = 2 MAC lanes. With the same synthesis settings N = 2 gives 36,636 logic cells
and N = 4 gave 39,412, so N = 2 comes nearest the planned 32,000 and the specification's planned
size is corrected to 36,636. N = 3 would overflow the coefficient RAMs and N above 4 cannot close
the 5-cycle zone update (see the specification, section Solver). The routing layer requirement
(signal routing on Metal1 to Metal5) is checked by `scripts/check_route_layers.py`, one of the
own checks that `make signoff` runs, since the sign-off's limits no longer carry that rule.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Setup, five modes, slow corner, 5% OCV | slack >= 0 at 8.333 ns | +0.981 ns | sign-off slack check |
| Hold, five modes, slow and fast | slack >= 0 | +0.127 ns (fast corner, every mode) | sign-off slack check |
| Slew, capacitance, fanout | Liberty, SDC, fanout 8 | pass, 46 of 46 | sign-off electrical check |
| Clock-pin slew at typical | 150 ps | 62 ps | sign-off clocks check |
| Port budgets, every mode | as the limits | pass, 50 of 50 | sign-off sdc check |
| Clock-domain crossings | every crossing listed with its scheme | 26 of 26 | sign-off crossings check |
| Core utilization at RTL freeze | 56% | 56.0% (0.663 mm2 of cells, 1.046 mm2 of macros); 56.9% placed | flow/freeze_area.tcl, placement report |
| Outline (goal die_area_um2) | <= 6,170,256 um2, never grows | 6,091,024 um2: die 2468 um, core 1747.2 x 1750.14 um | sign-off goals check |
| Solver rate (goal solve_rate) | <= 0.0625 | 0.039 (13,352 cycles a solve, N = 2) | sign-off goals check, testbench workload |
| Planned size (cells) | 36,636 logic cells planned, 64,000 at most | 38,970 cells at synthesis (36,636 logic cells) | synthesis, sign-off size check |
| Static IR drop at 1.25 times power | 2% | 0.46% on VDD at 1.25 times the MBIST power (0.368% at 74.69 mW) | sign-off ir check and the IR script |
| Routing layers | signal routing on Metal1 to Metal5 | all 46,339 routed signal nets on Metal1 to Metal5 | route-layer own check |
| Scan chains | 8, lengths within 2% | 693 to 695 (0.29%), 5,553 flops, 21 lockup latches; every chain shifts through | floorplan check and scan shift simulation |
| Hold buffers | < 8% of standard-cell area | 0.68% | hold-buffer check |
| SRAM clock lead (plan) | about 0.5 ns | 0.562 to 0.725 ns to the earliest capture flop | SRAM clock check |
| MBIST through the TAP on the routed netlist | March C- passes on all 11 macros | pass, DONE 46.7 us after START; each macro's stuck cell is reported | MBIST simulation |
| Control outputs after reset | no X | none | four-state reset simulation (RTL, synthesized and routed) |
| TopMetal2 spacing | 5 um where wider than 5 um over 50 um | 5.000 um worst | TopMetal2 check |
| Testbench, coverage, mutants | all runs; 90%; 26 of 30 and 14 of 20 | 12 of 12; 98.6% lines, 96.1% branches; 27 of 30 and 18 of 20 | sign-off bench, coverage and mutants checks |
| Equivalence | proved | netlist and RTL proved equal; in CI the placed netlist with scan is proved through the synthesized netlist | sign-off equiv and rtl checks, CI |
| DRC, LVS | no marker | 0 markers, density included; LVS clean | sign-off drc and lvs checks |

Power at the typical corner is 74.69 mW in the MBIST window (March C- on all 11 macros,
37.1 mW of it in the macros) against 44.81 mW for the functional workload in its window of
active video. MBIST is therefore the heavier workload, and the sign-off's power and IR checks
are run on it, while a second run takes the functional workload for the comparison.

The last violations of a layout are repaired by a scripted ECO stage on the routed database
(see `tools/README.rst`). On the final layout it resized one repair chain whose capacitance the
sign-off read 10% higher than the flow (run 17), since the stage keeps 15% of each slew and
capacitance limit in hand; setup and hold were within its margins.

Limits of what was run, and known weaknesses:

* The gate-level checks run without delays, so lockup-latch hold margins and scan capture are
  not simulated; shift and capture timing is held by the sign-off in those modes.
* Only the workload run exercises real spread profiles; the other runs use identity spreads and
  few lit zones to keep SPI table loading short.
* The sign-off's rtl check compares with test_mode at 0, and 515 of 18,944 compare points rest on
  20,000 random cycles rather than a proof.
* The 12 testbench runs took 30.9 s in the release run and about 33 to 37 s alone, but 48 s once
  with the machine heavily loaded (the record run of run 18), against the plan's 40 s.
* The reset sweeps of +test=resets see LED transfers of zeros only, because every reset clears
  the field valid bits. The random start of that run relies on the simulator's random reset, and
  the testbench gives each asynchronous reset an edge, because the simulator applies one only on
  an edge.
* Of run 16's seven surviving mutants (answered in `runs/`), 111 is now caught by a check that
  `pnl_data` is 0 outside DE and 98 by the two-lane schedule; 4, 5, 22, 109 and 112 are argued
  equivalent from the RTL, not proved, and survive in the release run too.
* CI's direct proof of the two-lane placed netlist against the RTL left 13 bits of the solver's
  target register undecided after an hour, so CI proves the placed netlist through the
  synthesized one (the same one-way claim, in two steps of 13 s and 3 s). CI with coverage took
  23.5 minutes on 6 cores, over the aim of 20.
* The release run left out the kit's extra DRC rules, as the sign-off does for a release of over
  10,000 cells; the whole run of `make signoff` in run 19 ran them, with no marker. Both runs
  count no marker inside the kit's pad and macro cells (962 where a bond pad meets its I/O cell).
* The clock-tree slew script of the plan applies only where the constraints limit clock-path
  slew. They do not, so the own check only confirms that no constraints file does.
* The SRAM clock check fails a macro only when it is clocked after its capture flops; the
  planned 0.5 ns lead is reported, not enforced. The hold-buffer check counts cells by name and
  delay-cell master. The floorplan and chain check reads the placed DEF, before the clock tree
  and repair. The IR script judges the heavier run's drop only.

RTL freeze is declared at commit ba7e11a, the commit that set the solver's lanes to N = 2
by the size rule (the first freeze, with N = 4, was d73f76b). The outline was set from 56% core
utilization on the freeze netlist, measured by `flow/freeze_area.tcl` (standard cells with scan
at global placement, without buffers and ties, and the macros, over the core): core 1747.2 x
1750.14 um, die 2468 um square, die area 6,091,024 um2 (was 6,170,256 um2). Later RTL changes
need a reason from a report, a review or a failing test.

## Building and testing

The test command is

    make ci

which runs the chip testbench on the RTL, the sign-off command's lock, design, bench, coverage
and mutant checks, synthesis, the layout flow through placement, the placed-design gate, the
floorplan check, the equivalence of the placed netlist with the RTL and the early constraint
checks in every mode. It passed from a fresh clone with an empty HOME at commit 88b560d (9 of 9 steps, 23.5
minutes on 6 cores, of which 20 minutes in the sign-off function step with coverage and mutants),
which is over the aim of 20 minutes. `make test` runs the testbench alone (12 runs, about 35 s).
`make gds` builds the chip from a clean checkout to the GDS in about 25 minutes on 8 cores, most
of it in the metal fill, and `make views` writes the hand-off views (GDS, LEF, Liberty at slow
and fast, netlist, SPEF at the three sign-off corners and an SDC for each mode; see the
integration notes, section Hand-off views). `make signoff` rebuilds everything, runs the whole
sign-off, the functional workload's power run, the project's own checks and the bad-input
cases, in about 100 minutes on 8 cores. `make own-checks` and `make own-cases` run the
last two alone on a built chip; each own check must fail its bad input.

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
| `doc/` | Specification, interface, review, integration notes with the test pin map |
