======================================================================
Runs 36 to 38: release 1.2 from a clean checkout, and the release runs
======================================================================

Run 36 is ``make signoff THREADS=8 SIGNOFF_JOBS=6 BUILD=/var/cache/tcon-r12-build`` from a fresh
clone of commit ff4598e with no ``build/`` link. The clone was moved to commit bf03efe while its
layout was being built, before either sign-off started. The two commits between add only the
records of runs 33 to 35, the documents and ``runs/signoff.csv``, which the sign-off's record
check reads at its end, and change nothing that is built.

The clone synthesized the RTL, laid out the base with its spare cells, finished its GDS, made the
ECO on its routed database and finished that GDS, wrote the views of the ECO chip and synthesized
the patched RTL in 97 minutes, slowed by the runs that shared the machine. Its routed DEF and
netlist of the base and of the ECO are byte for byte those of the main build. The GDS files differ
in 1,356 bytes, the dates that each structure carries, and KLayout's ``strmcmp`` found their
layouts equal (exit 0), where it exits 1 between the base and the ECO.
Then the whole sign-offs of ``tcon`` and ``tcon_eco`` started side by side with 6 threads each.

Runs 37 and 38 were the release runs of the base and the ECO in the main build, started beside
run 36 with 4 threads each. With five sign-off runs and a CI run on the machine, memory ran out
at 13:13: the kernel's out-of-memory handler stopped run 36's ECO sign-off, which held 11 GB, 24
minutes after it started. Run 37 was then stopped by hand to free memory, and the ECO lane of
run 36 was started again in the same clone and build with ``make signoff-eco``, which runs the
same commands as that lane of ``make signoff``. Run 38 was stopped at 14:00 with 9 checks passed,
because it could not end in the time left::

    PASS  equiv        6 of 6 items passed, 283 s
    PASS  crossings    26 of 26 items passed, 1908 s
    PASS  frozen       9 of 9 items passed, 1928 s

The base's whole sign-off in run 36 ended at 15:20, after 151 minutes, in **SIGNOFF PASS**: 29
checks passed, and lock, frozen, rebuilt, levels and faults were not applicable. The record check
held all 20 recorded figures to run 33's (setup +0.265 ns, hold +0.136 ns, 75.55 mW). The base's
workload power run, own checks and bad-input cases were still to run when this record was
written, and so was the rest of the ECO lane, 2 hours into its second start. Every ECO check that
had ended had passed. The ECO lane had printed::

    PASS  design       14 of 14 items passed, 3 s
    PASS  frozen       9 of 9 items passed, 446 s
    PASS  equiv        6 of 6 items passed, 1942 s
    PASS  lvs          28 of 28 items passed, 2853 s
    PASS  slack        105 of 105 items passed, 4363 s
    PASS  corners      21 of 21 items passed, 4363 s

with size, structure, placement, antenna, crossings, grid, routing, parasitics and electrical
passed as well. Its DRC deck with the kit's extra rules, bench, coverage, mutants and gate-level
runs were still running. The session had to land before the ECO lane could end, so run 36 gives
no verdict for ``tcon_eco``, and release 1.2 is not signed off from a clean checkout.

Five sign-off runs beside each other were too many for 48 GB: each holds about 10 GB, and the
DRC deck's extra rules run for over an hour on one core each. The next attempt should run
``make signoff`` alone, with the two release runs after it, one at a time.

Neither layout has a release run (``--release``) of release 1.2 that ran to its end.
