============================================
Run 14: make signoff from a clean checkout
============================================

``make signoff THREADS=8`` ran in a fresh clone of commit 4647941 with an empty
build folder. Synthesis, the flow to the GDS and the views took 21 minutes, and
the whole sign-off run 50 minutes. The layout equals that of run 11: the ECO
stage read the same slack and passed the database through::

    eco: before: worst setup 0.952 ns, hold 0.070 ns (slow setup 0.95 hold 0.20, fast setup 3.09 hold 0.07); 0 pins over limits
    eco: nothing to repair at setup margin 0.15 ns and hold margin 0.03 ns; the database passes through unchanged

This was the first whole run with power taken from MBIST. Its verdict::

    OPEN  routing      5 of 6 items passed, 868 s
    PASS  slack        105 of 105 items passed, 954 s
    PASS  power        6 of 6 items passed, 1982 s
    PASS  ir           2 of 2 items passed, 2079 s
    PASS  drc          3 of 3 items passed, 2987 s
    FAIL  record       17 of 20 items passed, 0 s
            fail bench_cycles: 2.076e+05, recorded as 1.2385e+06 (within 2.48e+04)
            fail power_mw: 74.693, recorded as 42.6 (within 0.852)
    SIGNOFF FAIL tcon (not signed off): 28 passed; failed: record; open: routing; not applicable: frozen, rebuilt, levels, faults

The record check held the run to the figures of run 12, whose power came from
the functional workload. The record was renewed afterwards (see the run table).
The other 28 checks passed, with the figures of run 11 (setup +0.848 ns, hold
+0.124 ns, DRC 0, MBIST power 74.69 mW, IR drop 0.357%).

The make was stopped by hand during the functional workload's power run, which
still finished (42.6 mW), so the own checks were run afterwards in the same
clone with ``scripts/own_checks.sh``: 10 passed, 0 failed, with the heavier
workload MBIST at 74.69 mW against 42.6 mW and 0.446% of drop at 1.25 times
its power. The bad-input cases did not exist at that commit.
