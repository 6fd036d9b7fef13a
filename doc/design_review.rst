=============
Design review
=============

The plan was read against the customer's requirements, with its budgets, pin counts, floorplan
sizes and hazards recomputed by arithmetic, first in full (DR-1 to DR-33) and then once more
after the fixes (R2-1 to R2-4). The solver's change from four MAC lanes to two, with its
13-cycle zone schedule and the longer least field period, was read the same way (R4-1 to R4-7),
from the requirements and the changed sections of the specification only. The RTL was written
while that review ran and committed after its findings were in the specification; none of them
called for a change to it. Each row gives the failing case, its severity, the fix now in the
specification and the testbench run (by its ``+test=`` name) or flow check that covers it, and
*open* marks a case that nothing covers yet.

.. list-table:: Review findings
   :header-rows: 1
   :widths: 7 35 8 30 20

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - First SPI bits after ``rst_n`` lost to a reset synchronizer on SCLK
     - high
     - SPI logic reset by ``rst_n`` or ``spi_cs_n`` high, released by ``spi_cs_n`` falling
     - +test=spi, resets
   * - DR-2
     - MISO launched on the falling edge misses 45 ns, no time for a table read
     - high
     - MISO changes on the rising edge, eight dummy cycles in a read
     - sign-off timing of ``spi_miso`` in mode func, +test=spi
   * - DR-3
     - TDO sampled half a TCK period later misses 20 ns
     - high
     - Host samples on the next falling edge, chip last in the chain, 30 mA pad
     - sign-off timing of ``jtag_tdo`` in every mode, +test=jtag
   * - DR-4
     - A 2.3 mm die leaves 1.66 mm inside the ring for a 1.77 mm core
     - high
     - Die = core + 2 x 0.36 mm
     - floorplan check script
   * - DR-5
     - Zone loop of 7 cycles cannot close at N of 5 to 8, N = 3 overflows the coefficient RAMs
     - high
     - N = 4, loop schedule in the specification
     - +test=workload (solve_cycles), solver
   * - DR-6
     - Never-written SRAM words drive LEDs and pixels after reset and MBIST
     - medium
     - Valid bits per region, LEDs off and DEFAULT_BL until valid
     - +test=startup, mbist
   * - DR-7
     - A solve longer than a field delays later solves until one reads statistics being rewritten
     - medium
     - Request while busy dropped with OVERRUN, least field period
     - +test=overrun
   * - DR-8
     - SPI table loads take about 1.4 million cycles a run
     - medium
     - One burst load a run, used entries only, cases back to back
     - open
   * - DR-9
     - Reciprocal and panel lookups lose precision when dim
     - medium
     - Reciprocal on the normalized backlight, companded panel index
     - +test=dim
   * - DR-10
     - 80 field-RAM reads a line exceed a short blanking, no field-RAM priority
     - low
     - Next line's columns computed during the current one, fixed priority
     - +test=format (least line length)
   * - DR-11
     - Row-end work of the statistics limits the zone width
     - low
     - Least ZONE_W stated and counted in the least line length
     - +test=format (least ZONE_W)
   * - DR-12
     - Latch 34 us after VSYNC lights colour c over rows of c-1
     - low
     - LATCH_LINE register
     - +test=fields
   * - DR-13
     - SRAM read margin is 0.92 ns, not 1.2 ns
     - low
     - Budget corrected, capture flops at the pins, macro clocks early
     - sign-off timing in mode func, slow corner
   * - DR-14
     - Reduced frames understate pixel-path power
     - low
     - Workload streams full-width lines with the solver running
     - +test=workload, IR script
   * - DR-15
     - A 1.57 mm macro row leaves no end room, north and south pads blocked
     - high
     - Rows of at most 1.44 mm, 60 um inset, end channels sized
     - floorplan check script, global-route overflow in CI
   * - DR-16
     - Hold cells at 2,054 macro inputs take 60 to 84% of the hold budget
     - medium
     - Unused byte masks tied, macro clocks 0.5 ns early
     - hold-buffer area script
   * - DR-17
     - Inverted ``pnl_clk`` misses setup by up to 0.6 ns
     - medium
     - Forwarded in phase, hold repaired on the data
     - sign-off timing of ``pnl_*`` in mode func
   * - DR-18
     - IR checked on functional power, MBIST draws more
     - medium
     - IR at 1.25 times the heavier run
     - IR script (workload and mbist power)
   * - DR-19
     - 10 pF board load exceeds the output pads' Liberty limit
     - low
     - Pad pins listed with their reason in the sign-off configuration
     - sign-off electrical check
   * - DR-20
     - Five 16-bit spread weights exceed a 64-bit word
     - low
     - Five 12-bit weights
     - +test=dim, workload
   * - DR-21
     - No I/O supply on the north, one pair for 13 fast east outputs
     - low
     - Two I/O pairs east, north fed from the ring
     - floorplan check script (pad sides)
   * - DR-22
     - Scan enable and reset bypass timed in no mode, scan-in hold unrepaired
     - high
     - Capture leaves them free, scan pads constrained, chains start at their pads
     - sign-off timing in modes capture and shift, fast corner
   * - DR-23
     - One capture pulse on three domains makes crossings same-edge paths
     - high
     - One domain per capture pulse, functional crossing bounds kept
     - sign-off timing in mode capture, fast corner
   * - DR-24
     - Case analysis cannot pass the SCAN decode, a floating ``test_mode`` switches test logic
     - high
     - ``scan_mode`` register, muxes on both, equivalence with ``test_mode`` = 0
     - sign-off timing in modes shift and capture, equivalence check
   * - DR-25
     - ``rst_n`` drops SCAN, a random TAP state starts MBIST
     - high
     - TAP reset by TRST_N and TMS only, its core outputs cleared by ``rst_n``
     - +test=jtag
   * - DR-26
     - MBIST during video sends March data to the LEDs, A_BIST_EN moves next to an access
     - high
     - Start resets the function and blocks the host, idle cycles, stop by request
     - +test=mbist, wrapper assertion
   * - DR-27
     - A one-cycle reset bit resets one side of the FIFOs
     - high
     - Level bit into ``sync_reset`` in both clocks, discard until VSYNC
     - +test=resets, fifo
   * - DR-28
     - Serial target copy and field writes give 7,424 cycles against 7,232
     - medium
     - Copy overlaps sweep 1, writes overlap sweep 8
     - +test=workload (solve_cycles)
   * - DR-29
     - Long line gives zone column 16, short field leaves row 7, ZONE_W changed mid-field
     - medium
     - Sizes at VSYNC, greater-or-equal compares, flags, early VSYNC ignored
     - +test=format
   * - DR-30
     - Stopped ``vid_clk`` leaves the LEDs lit, gaps in panel DE
     - medium
     - VSYNC watchdog, prefilled panel FIFO read each cycle
     - +test=fields, fifo
   * - DR-31
     - Host write to a gated coefficient RAM is lost
     - medium
     - Macro gate opens for the host too
     - +test=solver
   * - DR-32
     - LED data on the ``led_clk`` rising edge misses hold
     - medium
     - Data four cycles after the edge, multicycle exception
     - sign-off timing of ``led_*`` in mode func, phase assertion
   * - DR-33
     - ``rst_n`` during a table write corrupts an entry, crossing entries by mode
     - low
     - Tables reloaded after ``rst_n``, crossing entries per mode
     - +test=resets, sign-off crossing check
   * - R2-1
     - SPI port wakes mid-frame after ``rst_n`` and decodes data as a command
     - high
     - ``spi_hold`` until ``spi_cs_n`` is seen high
     - +test=spi, resets
   * - R2-2
     - Zeros after video loss sent but never latched, as LATCH_LINE never comes
     - medium
     - Blank transfer latched at once
     - +test=fields
   * - R2-3
     - LEDs driven from unloaded tables at power-up or after MBIST
     - medium
     - PIX_RESET and SOLVER_RESET 1 after ``rst_n`` and MBIST
     - +test=startup, mbist
   * - R2-4
     - First sweep reads undefined iterates
     - medium
     - Zones not yet updated enter as 0, in RTL and model
     - +test=solver
   * - R3-1
     - ``led_clk`` running between transfers shifts a frame out of the LED drivers' shift
       registers before a latch at LATCH_LINE
     - high
     - ``led_clk`` pulses only for the 512 bits; the latch is taken on its own edge
     - +test=workload, fields, mbist; ``led_link`` phase assertions
   * - R3-2
     - A constant on ``test_mode`` at the chip port stops at the input pad in the equivalence
       proof, which then leaves test mode free in the core
     - medium
     - Proof runs on a copy of the I/O library without its pad flags
     - equivalence of the placed netlist in CI
   * - R3-3
     - Cell count 39,334 at the first synthesis with N = 4, against the planned 32,000;
       N = 2 would come nearer
     - low
     - N = 2 built with a 13-cycle schedule and a least field period of 18,432 cycles, and
       counted with the same synthesis settings (see Solver in the specification)
     - synthesis cell count (36,636 logic cells with N = 2 against 39,412 with N = 4, same
       settings), +test=workload (FIGURE mac_lanes, solve_cycles); closed
   * - R4-1
     - A host coefficient access holds the solver while its reads are in flight: a read issued
       in phase 9 returns while phase 10 is held, and without a buffer the coefficient register
       would take the host's word as r(m); the same holds for iterate RAM 0's window reads
     - high
     - Each read RAM has a two-word skid that takes the data at its fixed cycle and keeps it for
       the held pipeline, as the RTL had since N = 4; the specification now says so
     - solver unit testbench, host accesses during a solve (128 zones match)
   * - R4-2
     - Window position 10 comes from the update register, whose value at zone columns 0 and 1
       belongs to the previous zone row
     - medium
     - Position 10 is masked to 0 in the first two zone columns, as the RTL does; the schedule
       now states it
     - solver unit testbench, all coefficient sets; +test=solver
   * - R4-3
     - The sweep-1 rule named the current zone's row, which would drop x(2) for zone 16 and the
       reads of zone 0 of sweep 2 issued at zone 127 of sweep 1
     - medium
     - The rule now names the zone whose window the read fills, as the RTL decodes it
     - solver unit testbench (every zone against the model in every run)
   * - R4-4
     - The field queue was said to take the phase-5 write in sweep 8, which is x(m-1), so it
       would take x(127) of sweep 7 and miss x(127) of sweep 8; the drain slot was not stated
     - medium
     - The queue takes x(m-1) when zone m-1 is in sweep 8; zone 1024 is a drain slot to phase 5,
       and the phase-5 write of zone 0 is skipped
     - solver unit testbench (128 field words of each colour)
   * - R4-5
     - The least field period was said to leave 1,024 cycles of waits, which is 1,024 less the
       fill, and left out host accesses
     - low
     - 1,013 cycles of waits, with host accesses named and the measured worst cases given
     - +test=fields (EARLY_VSYNC at the least period), solver unit testbench
   * - R4-6
     - The SOLVE_CYCLES goal was stated with no traffic condition; at the least line period of
       85 cycles sweep 8 gets about 5 field-RAM cycles a line and the solve takes about 13,850
     - low
     - The goal is stated with every request granted, and short lines are named as lengthening
       the solve
     - +test=workload at full-width lines (FIGURE solve_cycles)
   * - R4-7
     - The choice of N = 2 cited no cell count, and the overview still gave the N = 4 count
     - low
     - The N = 2 count and the overview are given from the synthesis at the new freeze
     - synthesis cell count

Cases worked through without a fault include the memory capacities (stats 416 of 512 words,
coefficients 896 of 1,024, field 384 of 512), the iterate RAM bandwidth, a solve against a
field (7,168 of 666,667 cycles), the LED link's 2,048 bits a field, the macro area of
1.046 mm2, the pad count per side, and the video, panel, LED and scan port budgets.

150 MHz grade plan
------------------

The plan of the 150 MHz grade (specification, section 150 MHz grade) was read the same way, from
the requirements and that section only, by a reviewer who had no part in it, with its windows,
counts and areas recomputed by arithmetic and concrete cases worked through it: the read and
input paths of each macro with the lead, a reset released in each mode, MBIST at 150 MHz and
the LED link at core/8. The grade is planned and not built, so most rows are covered by runs
that the grade's own layout will make.

.. list-table:: Review findings of the 150 MHz grade plan
   :header-rows: 1
   :widths: 7 35 8 30 20

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - G-1
     - The lead targets fell outside the plan's own windows: spread_ram at 0.70 to 0.75 ns
       needs a lead of 0.818 to 1.119 ns, iter_ram0 needs 0.651 to 0.696 ns, and coef_ram0's
       target sat on its lower edge
     - high
     - Each window is stated as a shift of A_CLK, from 0.15 ns less the read slack to the input
       slack less 0.15 ns, and each macro aims at its middle
     - tcon150 sign-off timing, slow, each mode
   * - G-2
     - A whole tree level is a step of about 0.8 ns, which leaves coef_ram0's inputs at -0.17
       ns and is 17 times iter_ram0's 0.045 ns window; the leads moved by 0.25 ns from
       placement to route
     - high
     - Each macro clock comes from a tree level earlier than its target, and a scripted stage on
       the routed database delays its branch into the window in steps under 0.045 ns
     - tcon150 sign-off timing, slow; hold at fast
   * - G-3
     - The macros' own least period and pulse widths were not checked, with clock to DOUT at 94
       to 97% of 6.667 ns
     - high
     - The views give a 0.4 ns least high pulse against 3.333 ns phases and no least period;
       the cycle time is listed as what the plan cannot show
     - sign-off pulse-width checks; cycle time open
   * - G-4
     - Fewer tree levels fight leads of up to about 1.1 ns, since the registers must stand the
       macro latency plus the lead later (1.8 to 2.0 ns)
     - medium
     - The register tree keeps its latency, and the macro pins are left out of its skew bound
     - tcon150 sign-off timing, slow
   * - G-5
     - Paths named after spread_ram.dout (-0.149 ns) and recip_ram.dout (-0.038 ns) read as if
       they started at the macro pin, which would narrow spread_ram's window to 0.09 ns
     - low
     - The plan says that dout is the wrapper's read register at the pins, which the shift does
       not move
     - tcon150 sign-off timing
   * - G-6
     - In the MBIST mode the BIST inputs take the shift too: +0.291 ns of MBIST slack less
       coef_ram0's 0.340 ns shift would miss, and MBIST moves from 120 to 150 MHz unstated
     - medium
     - No shift above 0.52 ns (the BIST inputs' worst +0.675 ns less 0.15) until the grade
       tables each macro's BIST inputs; MBIST at 150 MHz is in the grade's definition
     - tcon150 sign-off timing, mbist mode; MBIST through the TAP at 6.667 ns (run 44)
   * - G-7
     - IR drop scales by 1.25 with the clock, and the plan gave no release figure to scale
     - medium
     - Release 1.2's 0.473% at 1.25 times the MBIST power gives about 0.59% at 150 MHz, against
       2%
     - tcon150 sign-off IR drop
   * - G-8
     - An extra reset stage adds a cycle to every release, so a rst_n to SPI release of 6
       cycles would become 7, over the stated count
     - high
     - The last stage is copied into each band instead of adding one, so every count stays
     - testbench +test=resets and +test=spi at PERIOD_NS=6.667; gate-level reset bench
   * - G-9
     - In scan shift a band stage after the bypass would reset its band while the chain shifts
       through it
     - high
     - The test-mode bypass stands after each copy, bounded by the 40 ns shift period
     - scan shift on the grade's routed netlist; tcon150 sign-off, shift and capture
   * - G-10
     - The plan did not say how the band stage asserts reset, and put u_vid_pix_reset at the
       north pads, away from vid_clk
     - medium
     - Each copy clears asynchronously from rst_n, so reset asserts with the clock stopped;
       u_vid_pix_reset stays by the pixel logic
     - gate-level reset bench from four states at 6.667 ns
   * - G-11
     - Both LED options changed a requirement: a 28 ns board part for the stated 30 ns, or
       core/10 for core/8
     - high
     - The data and latch are launched 5 cycles ahead of the rising led_clk (33.33 ns, +4.7
       ns), keeping core/8 and 30 ns; the drivers' hold under 20 ns goes to the customer
     - tcon150 sign-off timing of led_data and led_latch; testbench LED monitor at
       PERIOD_NS=6.667
   * - G-12
     - Letting the freeze utilization rise relaxed the 56% target, while the new registers take
       4,500 to 12,000 um2 against about 6,000 um2 left
     - high
     - 56% is kept by area recovery at synthesis; if the freeze netlist does not fit, the
       change goes to the customer before layout
     - freeze-area script and CI floorplan check on the grade
   * - G-13
     - A posted statistics write loses the first of two updates of one word in successive
       cycles, and a write pending at VSYNC or in MBIST was open
     - medium
     - Forwarding at distances 1 and 2, the posted write's own RAM select across the swap, the
       path off in MBIST, and a cycle schedule before the RTL
     - open: new testbench cases (back-to-back updates of one zone, VSYNC with a write pending)
   * - G-14
     - A second read stage moves a read one cycle from any side effect and from hardware
       updates
     - low
     - No register changes on a read; the one-cycle shift of a colliding update goes into the
       collision table
     - testbench +test=spi at PERIOD_NS=6.667
   * - G-15
     - Synthesis can merge the host_go copies back into one net
     - low
     - The copies are kept through synthesis and mapped in the equivalence proof
     - grade synthesis report; equivalence proof
   * - G-16
     - Retimed logic lands in stages whose slack the plan does not give
     - low
     - The adder level moves only once the receiving stage's slack at 6.667 ns is known
     - tcon150 sign-off timing
   * - G-17
     - The rst_n bound is a literal 8.333 ns, and the tree, reset and placement changes would
       alter files that release 1.2 reads
     - high
     - Every period literal is substituted with a checked count, and the grade's settings and
       hooks stand in files that only GRADE=150 reads
     - make signoff without a grade gives release 1.2's routed DEF byte for byte
   * - G-18
     - A tcon150 level could hold release 1.2's sign-off hostage, or make signoff stop
       rebuilding every level
     - medium
     - tcon150 has its own configuration on the same limits and runs as make signoff GRADE=150
     - make signoff with and without GRADE=150
   * - G-19
     - The testbench was to stay unchanged while the grade moves the LED lead and the
       statistics timing
     - medium
     - The checks that the grade's RTL moves land with that RTL before layout, other clocks
       keep their periods, and resets stated in ns stay in ns
     - testbench at PERIOD_NS=6.667 on the grade's RTL
   * - G-20
     - The capture clock of the grade was not stated
     - low
     - Capture keeps the tester's 25 MHz, so the grade has no at-speed test
     - tcon150 sign-off, capture mode
   * - G-21
     - Figures: 31 cells on the rst_n path, not 32, the freeze area, and the macros' derate
     - low
     - Corrected in the plan
     - plan text
