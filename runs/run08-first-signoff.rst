===============================
Run 8: the first whole sign-off
===============================

The whole sign-off on run 8 took 48 minutes on 8 cores and ended in SIGNOFF FAIL with 25
checks passed and five failed::

    FAIL  routing      5 of 6 items passed
            fail top_layer: 60 nets above Metal5: clk on TopMetal2 at 1099.000 2379.000 um ...
    FAIL  crossings    17 of 24 items passed
            fail reset/jtag_trst_n: in mode capture, ... stage 1 of 2 (u_core.u_mbist.u_stop_sync.stage1)
              must feed one flip-flop of its own clock and nothing else, and feeds u_core.u_mbist.error_addr[3] ...
    FAIL  sdc          40 of 50 items passed
            fail input_delay/func: ... vid_data[0] ...: [1.16, 6.46] ns against the pin edge
    FAIL  drc          3 of 9 items passed  (AFil.g, GFil.g, M2Fil.h to M5Fil.h)
    ERROR record       runs/signoff.csv has no row for tcon

Causes and fixes:

* Crossings. The stitch script's map of synchronizer stages lived in the hook's own scope, which
  the flow sources inside a procedure, so its ordering procedure saw none of it, and first stages
  fed foreign flops through their scan inputs. The scan multiplexers between stages also select
  on ``vid_de``. The map is now global, no chain end is a synchronizer stage, no lockup latch
  drives a first stage, and the synchronizer entries name ``vid_de`` under ``gated_by``. Run 10
  passed 26 of 26.
* Port budgets. Interfaces whose clock comes in on a pad are judged against that pad's edge;
  the mean-arrival reference had moved them by 0.79 to 1.16 ns. They now take the clock alone.
  Run 9 passed 50 of 50.
* Density. Activ and GatPoly tiles and extra metal fill of the project's own (run 11).
* Routing. The 60 nets are the chip ports at their bond pads, whose pins lie on TopMetal2; every
  routed signal segment lies on Metal1 to Metal5. Listed as a fault of the check.

Passed in this run: lock, design, bench, coverage, mutants, gatesim, size, structure, equiv, rtl,
placement, macros, grid, antenna, power (37.2 mW), ir, lvs, corners, parasitics, slack
(+0.912 / +0.087 ns), clocks, electrical, constrained, exceptions, goals.
