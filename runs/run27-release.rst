======================================
Runs 27 to 30: release 1.1 signed off
======================================

Run 27 is ``make signoff THREADS=8`` from a fresh clone of commit 2ca302b, the first commit with
TDO's 9.5 pF board load and the record of run 26, with ``build/`` linked to an empty folder. It
synthesized, laid out and finished the chip, wrote the views, and ran the whole sign-off, the
functional workload's power run, the own checks and the bad-input cases in 101 minutes. Its
routed DEF is byte for byte that of run 26, so the record check held all 22 figures. The whole
sign-off ended::

    PASS  electrical   46 of 46 items passed, 2253 s
    PASS  slack        105 of 105 items passed, 2254 s
    PASS  drc          3 of 3 items passed, 3126 s
    PASS  gatesim      24 of 24 items passed, 3390 s
    PASS  mutants      2 of 2 items passed, 3629 s
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS tcon: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

The own checks passed 10 of 10 and the bad-input cases 16 of 16, the TDO pad-load check and its
two cases having been removed with the tool row::

    own: ir-drop: PASS
    own: failed checks: none
    10 passed, 0 failed
    cases: missed: none; 43 s in all
    16 passed, 0 failed

Run 28 is ``signoff run signoff/tcon.toml --release`` on run 27's build, started once the views
were written and run beside it with 5 threads. It took 70 minutes and ended
``SIGNOFF PASS tcon: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults``, with
the same slack (+1.092 ns setup, +0.087 ns hold) and 0 DRC markers. The release run leaves out
the kit's extra DRC rules for a design of over 10,000 cells; run 27 ran them, with no marker.

After run 27 started, the build-folder and CI changes landed (commits edd634e to d23834d): the
layout flow, the sign-off configuration, the own checks and CI now follow ``BUILD``. None of them
changes the design, the constraints or the flow's settings. Run 29 is ``make signoff THREADS=8
BUILD=/var/cache/tcon-rel14-build`` from a fresh clone of d23834d with no ``build/`` link, and
run 30 the release run on its build.

Run 29 took 113 minutes, beside run 30 and a CI run, and ended as run 27 did. Its routed DEF is
byte for byte that of runs 26 and 27, and the whole sign-off gave the same figures but the
testbench time (30.4 s)::

    PASS  drc          3 of 3 items passed, 4322 s
    PASS  goals        2 of 2 items passed, 0 s
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS tcon: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

The workload's power run gave 45.02 mW again, the own checks passed 10 of 10 and the bad-input
cases 16 of 16, each reading the chip in the given build folder. The clone had no ``build/``
folder after the run. Run 30, the release run on run 29's build with 5 threads, took 75 minutes
and ended ``SIGNOFF PASS tcon: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults``.
Release 1.1 is therefore commit d23834d.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 1.0 (run 19)
     - Release 1.1 (run 27)
   * - Cells at synthesis (sign-off count)
     - 38,970
     - 38,945
   * - Setup, worst of five modes (ns)
     - +0.981
     - +1.092
   * - Hold, fast (ns)
     - +0.127
     - +0.087
   * - Electrical items
     - 46 of 46
     - 46 of 46
   * - Clock-pin slew at typical (ps)
     - 62
     - 54
   * - Standard-cell area (um2)
     - 724,579
     - 722,434
   * - Routed wire (um)
     - 2,711,590
     - 2,926,569
   * - Power, MBIST / functional (mW)
     - 74.69 / 44.81
     - 74.93 / 45.02
   * - Static IR drop at 1.25 times MBIST power
     - 0.46%
     - 0.504%
   * - Coverage, lines / branches
     - 98.6% / 96.1%
     - 98.8% / 97.9%
   * - Mutants caught, all / control
     - 27 of 30 / 18 of 20
     - 27 of 30 / 18 of 20
   * - Testbench, 12 runs (s)
     - 30.9
     - 31.1
   * - Scan chains, lockup latches
     - 693 to 695, 21
     - 693 to 695, 17

The sign-off notes what it did not judge, and these stand for release 1.1 as for 1.0: the rtl
check rests 518 of 18,947 compare points on 20,000 random cycles; the two multicycle paths into the
LED link in ``constraints/crossings.sdc`` rest on the testbench's assertion of the ``led_clk``
phase; the pads' own current is
left out of the IR drop; 962 markers inside the kit's pad cells, where a bond pad meets its I/O
cell, are not counted; and the power check's activity comes from a run without cell delays.

CI
==

CI now runs in four lanes side by side: the sign-off command's lock, design and bench checks,
its coverage check and its mutants check as three runs, and one lane for the testbench,
synthesis, placement, its gate, the floorplan check, the placed netlist, both equivalence proofs
and the early checks. Before, one sign-off run held all the function checks, and each of its three
testbench builds, which spend about eight minutes compiling one large file on one core, waited
for a share of the cores, so the mutants' build started only after the other two had ended. The
project's own testbench script now compiles the testbench's main process without optimisation,
which took its build from about ten minutes to one.

The CI run was ``.ci/run`` with an empty HOME, ``THREADS=4`` and ``BUILD`` set to a new folder of
its own, from a fresh clone of commit 439f31f without a ``build/`` link, while runs 29 and 30
shared the machine::

    ci: step times: function 662 s, coverage 673 s, mutants 1174 s, bench 156 s, synth 8 s, place 78 s, place-gate 2 s, floorplan 3 s, placed-netlist 0 s, equivalence 22 s, early 318 s
    ci: failed steps: none
    ci: 1174 s in all on 4 threads
    11 passed, 0 failed

The whole ``.ci/run`` took 19 minutes 34 seconds, and the clone had no ``build/`` folder after
it. Before the lanes, the same CI from a fresh clone of commit 7fcb210 took 2,152 s with
``THREADS=7``, of which 620 s were the testbench step and 1,383 s the function step. The machine
has 15 cores, and a machine with only four was not tried, so CI there may take longer than this
run did.

A last CI run in the same way at commit b7a845b, with the spare-cell setting and the ECO patches
in place and ``THREADS=8``, passed 11 of 11 steps in 990 s (16 minutes 30 seconds for the whole
``.ci/run``), the mutants' lane being the longest.
