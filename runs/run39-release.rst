==========================================================================
Runs 39 to 42: release 1.2 from a clean checkout, and its two release runs
==========================================================================

Runs 36 to 38 left release 1.2 without a verdict: the ECO lane of run 36 and both release runs
were stopped when five sign-off runs ran out of the machine's 48 GB ("Runs 36 to 38: release 1.2
from a clean checkout, and the release runs"). These runs repeat them with at most three sign-off
runs on the machine at a time. Each sign-off process holds 9 to 11 GB, and the DRC deck's extra
rules and the testbench builds add up to 3 GB each while they run.

Run 39: make signoff from a clean checkout
==========================================

Run 39 is ``make signoff THREADS=6 SIGNOFF_JOBS=6 BUILD=/var/cache/tcon-r13-build`` in a fresh
clone of commit 08bfec7, with no ``build/`` link and an empty build folder. It started at 16:22
UTC and ended at 21:10 with exit 0, after 288 minutes:

* The build (synthesis, base layout with spare cells, seal and fill, the ECO on the base's routed
  database with its seal and fill, the views of the ECO chip, and synthesis of the patched RTL)
  took 77 minutes. The routed DEF and netlist of the base and of the ECO are byte for byte those
  of the main build, in which runs 33 to 35 and runs 40 to 42 ran. The GDS files differ only in
  the dates that each structure carries (2,034 bytes), and KLayout's ``strmcmp`` finds the
  layouts equal, base and ECO alike (exit 0). The views' GDS is byte for byte the ECO's.
* The whole sign-off of the base ended after 139 minutes::

      PASS  goals        2 of 2 items passed, 0 s
      PASS  record       22 of 22 items passed, 0 s
      SIGNOFF PASS tcon: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

* The whole sign-off of the ECO, run beside it, ended after 161 minutes::

      PASS  frozen       9 of 9 items passed, 321 s
      PASS  gatesim      24 of 24 items passed, 8891 s
      PASS  goals        6 of 6 items passed, 0 s
      PASS  record       22 of 22 items passed, 0 s
      SIGNOFF PASS tcon_eco: 30 passed; not applicable: lock, rebuilt, levels, faults

  Its gate-level runs include ``+test=jtag +then=pixblank`` on the synthesized and on the routed
  netlist of the ECO, each from four initial states, and pass. Its goals hold cells added,
  removed, resized and moved at 0, and its frozen check finds no change in the base layers,
  ports, pins, outline, clock tree, TopVia1, TopMetal1, TopVia2 and TopMetal2.
* The workload power runs (functional workload, ``--only power,ir``) read 45.57 mW for both
  layouts, with 0.226% of IR drop on VDD.
* The own checks passed 10 of 10 on the base and 11 of 11 on the ECO (the mask check among
  them). On the ECO's routed netlist the MBIST runs through the TAP passed 14 of 14 (DONE 46.7
  us after START; each macro's stuck cell reported) and all 8 scan chains shifted through, with
  TDO checked in every TAP state. The IR script reads 0.473% on VDD at 1.25 times the MBIST power on both layouts (94.44
  mW base, 94.75 mW ECO), against 2%.
* The bad-input cases failed as they must: 16 of 16 on the base and 19 of 19 on the ECO.

The record checks held the 22 figures of each configuration to ``runs/signoff.csv`` (runs 33 to
35) and passed. The testbench's 12 runs took 58 s (base) and 64 s (ECO) with the other runs on
the machine, against the plan's 40 s; the sign-off notes this and does not fail on it.

Runs 40 to 42: the release runs
===============================

The release runs ran in the main build, whose checkout stood at commit 08bfec7 with no local
change, beside run 39.

Run 40 is ``signoff run signoff/tcon_eco.toml --release -j 4``, from 16:23 to 19:48 (205
minutes). It ended::

    PASS  gatesim      24 of 24 items passed, 11241 s
    PASS  mutants      2 of 2 items passed, 12321 s
    PASS  goals        6 of 6 items passed, 0 s
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS tcon_eco: 31 passed; not applicable: rebuilt, levels, faults

Run 41 was the base's release run with 4 threads, started at 16:25 with a raised out-of-memory
score, so that the kernel would stop it first if memory ran out. When run 39's two sign-offs
started, memory ran out at 17:59, and the kernel stopped run 41 after its lock, design, size,
structure, antenna, placement, equivalence, routing, LVS and grid checks had passed.

Run 42 is the base's release run again, ``signoff run signoff/tcon.toml --release -j 6``, started
at 19:48 when run 40 had ended, and ended at 21:48 (120 minutes)::

    PASS  gatesim      24 of 24 items passed, 6413 s
    PASS  goals        2 of 2 items passed, 0 s
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS tcon: 30 passed; not applicable: frozen, rebuilt, levels, faults

Verdict
=======

Release 1.2 is signed off at commit 08bfec7: ``make signoff`` from a clean checkout ended in
SIGNOFF PASS for the base (``tcon``) and the ECO (``tcon_eco``), with every own check and
bad-input case passing, and ``signoff run --release`` ended in SIGNOFF PASS for both (runs 40 and
42). Every figure of these runs equals, within the record check's 2%, those of runs 33 to 35.
