=====================================================================
Run 46: release 1.2 signed off again with the testbench at any clock
=====================================================================

Run 46 asks whether release 1.2 stays signed off with the testbench of runs 43 and 44. The RTL is
the 1.1 freeze (commit a9e7978) with the ECO's patches, and no layout input changed.

The build
=========

A fresh clone of commit 092c9fa in ``/var/cache/tcon-r14``, with no ``build/`` link, ran ``make
views eco-synth THREADS=6 BUILD=/var/cache/tcon-r14-build`` into an empty build folder from 23:07
to 00:40 UTC. Its routed DEF, netlists and SPEF of the base and of the ECO are byte for byte those
of the main build, in which release 1.2 was signed off. The clone, with no local change, was then
fast-forwarded to commit 31ff592, which brings the new testbench, and ran::

    make signoff THREADS=7 SIGNOFF_JOBS=7 BUILD=/var/cache/tcon-r14-build

from 00:41. Between the two commits no layout input changed, so the layout stages stood by their
inputs hashes and the ECO's layout stood by its own ("eco-pix-reset: inputs unchanged"). The base
GDS was finished again, since its seal ring and fill have no inputs hash: that took 40 minutes,
and the new GDS differs from the main build's only in the dates of its structures (2,712 bytes);
KLayout's ``strmcmp`` finds the two layouts equal, base and ECO alike (exit 0). The views were
written again, one corner a run, and their GDS is byte for byte the ECO's. The patched sources
were made again with the new testbench patch, and their synthesis stood.

The whole sign-offs
===================

The sign-off of the base began at about 01:25 and ended at 03:32 (127 minutes), and that of the
ECO, beside it, at 03:50 (145 minutes). Both passed::

    PASS  gatesim      24 of 24 items passed, 6747 s
    PASS  goals        2 of 2 items passed, 0 s
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS tcon: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

    PASS  frozen       9 of 9 items passed, 328 s
    PASS  gatesim      24 of 24 items passed, 8173 s
    PASS  goals        6 of 6 items passed, 0 s
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS tcon_eco: 30 passed; not applicable: lock, rebuilt, levels, faults

The bench checks ran the 12 runs of each configuration at the design's 8.333 ns (the sign-off
applies 8.334 ns, the rounded half periods) in 68 s (base) and 72 s (ECO) on a loaded machine,
and the gate-level checks ran them on the synthesized and routed netlists from four initial
states each, ``+test=jtag +then=pixblank`` on the ECO's among them.

No sign-off figure moved. The record checks held all 22 figures of each configuration to
``runs/signoff.csv``, and every one equals the recorded value: setup +0.265 ns (base) and
+0.264 ns (ECO), hold +0.136 ns, power in the MBIST window 75.55 and 75.80 mW, the bench's window
of 1,856,028 to 1,905,228 ns, 250,610 cycles and 13,352 solve cycles. ``runs/signoff.csv`` was
therefore not written again.

Workload power and own checks
=============================

The base's functional workload run (``--only power,ir``) read 45.574 mW, as before. Its own
checks passed 10 of 10: scan shift, MBIST through the TAP, the reset bench, floorplan, hold
buffers, SRAM clocks, routing layers, TopMetal2 spacing, the clock slew rule and the IR script,
with the gate-level benches at their default 8.333 ns.

The ECO's functional workload run also read 45.574 mW. Its own checks passed 11 of 11, the mask
check among them: MBIST through the TAP passed 14 of 14 on the routed netlist with DONE 46.7 us
after START, all 8 scan chains shifted through, and the IR script read 0.4729% on VDD at 1.25
times the MBIST power (94.75 mW), against 2%.

The bad-input cases then failed as they must: 19 of 19 on the base in 279 s and 22 of 22 on the
ECO in 376 s, the three new cases at a 6.667 ns clk among them. ``make signoff`` ended with exit
0 at 04:49, after 248 minutes.
