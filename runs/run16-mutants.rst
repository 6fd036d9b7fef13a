====================================
Run 16: answers to surviving mutants
====================================

The whole sign-off of run 16 drew 30 mutants over all modules and 20 in control logic, and the
chip testbench caught 27 and 16 of them. Mutants 8, 21, 93, 106 and 108 were proved equivalent
and 17 was set aside. Seven survived: 4, 5 and 22 in the draw over all modules, and 98, 109, 111
and 112 in control logic.

Each survivor was applied again by hand to a scratch copy of the RTL outside the repository, in
the form that the mutants table gives, and chosen at run time by a plusarg of that copy. The copy
was built with the testbench and the Verilator options of ``scripts/run_bench.sh``, with a lower
C++ optimization and without the RTL's assertions, as the sign-off's mutant runs are. Every bench
run was made with each mutant on and with none. Two copies were used, one with the two-lane
solver that the repository now holds and one with the four-lane solver of run 16, on which the
draw was made.

Mutant 111 lets ``pnl_data`` follow the head of the panel FIFO outside DE instead of 0, and no run
looked at ``pnl_data`` while ``pnl_de`` was low. The panel monitor now checks in every ``pnl_clk``
cycle after the first reset, judged or not and outside test mode, that ``pnl_data`` is 0 while
``pnl_de`` is low. The interface specification gives code 0 only for pixels beyond the grid and
low outputs only in reset, so the check holds the RTL to what it does, and a sentence in the
specification would make it a requirement. With the mutant on, nine runs fail::

    ERROR panel: pnl_data 1e with pnl_de low (t=970851640)        (test=mbist)
    ERROR panel: pnl_data d2 with pnl_de low (t=1844215306)       (test=overrun)

Mutant 98 writes the staged window column ``next_column`` in every cycle, not only when a column
word arrives. The four-lane solver stages row 0 of a column in phase 0 and shifts it into the
window in phase 5, and the only cycles without a column word are phases 5 and 6, so the extra
writes come with the shift or after it, unless a host coefficient access stalls the solver in
phase 5. No run stalls it there next to a lit zone two rows up, and the mutant survives every
run on the four-lane copy, as in the sign-off. The two-lane solver stages row 0 in phase 12 and
shifts it in phase 11 of the next zone, and phase 1 carries no column word, so the mutant clears
that row in every zone. The workload, fifo, overrun and dim runs then fail on the two-lane copy::

    ERROR panel: field 3 colour 0 line 6 pixel 41: code 181, model 182 (input 503838, solution)

No test was added for the stall on the four-lane schedule, which the repository no longer has.

The other five change no chip output in any cycle. Every run passes with each of them on, which
agrees with that but does not prove it.

.. list-table::
   :header-rows: 1
   :widths: 8 16 6 28 42

   * - Survivor
     - Module
     - Line
     - Change
     - Answer
   * - 4
     - backlight
     - 336
     - ``spread_wen`` stuck at 0 in the spread RAM's read enable
     - Equivalent. A host write also reads through, which changes the macro's output in that
       cycle only. The pixels, the line weights and host reads each take the output two cycles
       after their own read, before a host write can follow, and the acknowledge data of a write
       never reaches ``spi_miso``, because a read frame loads only the word of its own request.
   * - 5
     - sram_1p (``u_zone_stats.u_stats_ram1``)
     - 41
     - ``bist_men`` stuck at 1 in the clock gate's enable
     - Equivalent. The macro is clocked in every cycle, and with MEN low on the port in use it
       neither reads nor writes.
   * - 22
     - clock_gate (``u_solver.u_iter_ram1``)
     - 10
     - ``test_enable`` inverted at the gate cell's SCE pin
     - Equivalent. In function mode the gate stays open, as for survivor 5. In test mode it
       opens on the enable alone, which is high in every cycle that accesses the macro.
   * - 98
     - solver_mac
     - 76
     - ``advance && column_load`` stuck at 1 for the ``next_column`` write
     - Caught on the two-lane solver by the workload, fifo, overrun and dim runs. Open on the
       four-lane solver, where only a host coefficient access in phase 5 shows it.
   * - 109
     - solver
     - 527
     - ``cycle_count`` never reset
     - Equivalent. The count reaches SOLVE_CYCLES only at the last field-RAM write of a solve,
       which only a solve start leads to, and each start clears the count.
   * - 111
     - pnl_out
     - 86
     - ``line_de && !empty`` stuck at 1 for ``pnl_data``
     - Caught by the new check of ``pnl_data`` outside DE, in the mbist, resets, spi, fields,
       overrun, startup, dim, solver and format runs.
   * - 112
     - sram_1p (``u_degamma.u_degamma_ram``)
     - 36
     - ``bist.mode && bist.men`` stuck at 1 in the BIST memory enable
     - Equivalent. In function mode the macro ignores its BIST pins. In an MBIST run the enable
       also rises in the idle cycles before and after the March, where WEN and REN are low.

Runs made: the 12 bench runs of ``scripts/run_bench.sh`` on the two-lane copy with no mutant and
with each of the seven, and on the four-lane copy with no mutant and with mutant 98. They start
from zeros, and the resets run from its own random start. The same 12 runs passed on the unchanged
RTL through ``scripts/run_bench.sh``. The sign-off's own mutant check was not run, so the next
whole sign-off gives the new counts.
