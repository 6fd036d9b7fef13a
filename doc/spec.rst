============================
Wulfenite-TCON specification
============================

Wulfenite-TCON is a field-sequential LCD controller with local dimming. It drives a
640 x 480 head-up display panel whose backlight is a grid of 16 x 8 RGB LED zones. The host
sends every frame three times, once for each colour field, at 180 fields/s. For each field the
chip measures the zones in that colour, solves the LED intensities whose spread light covers
each zone's target, and sends the panel the field with each pixel compensated for the
backlight that it will actually see. The chip is built in IHP SG13G2 with a 120 MHz core clock,
about 36,600 logic cells (39,000 with buffers, ties, pads and macros at synthesis), 11
single-port SRAMs and 80 pads. Its pins, registers, SPI frame and TAP are given in the interface specification.


Data flow
=========

Pixels arrive on the forwarded pixel clock ``vid_clk``, cross into the core clock ``clk``
through an asynchronous FIFO, and pass through one pipeline that accepts one pixel every
``clk`` cycle. The pipeline converts the field's colour component to linear light, adds it to
its zone's statistics, divides it by the backlight at its position and encodes the result for
the panel. The panel stream crosses back into ``vid_clk`` through a second FIFO and leaves with
a forwarded copy of ``vid_clk``. Beside the pipeline, the solver turns one colour's zone
statistics into 128 LED intensities once a frame, and the LED link sends them to the LED drivers
at the start of that colour's field.

.. list-table:: Units
   :header-rows: 1
   :widths: 14 50 14 22

   * - Unit
     - Function
     - Clock
     - Memories
   * - ``vid_in``
     - Input registers, line and field detection
     - vid_clk
     -
   * - ``pix_fifo``
     - Asynchronous FIFO, 8 words of 27 bits (RGB, field start, first and last pixel of a
       line)
     - vid_clk, clk
     - flops
   * - ``frame_ctrl``
     - Field counter, frame parity, zone coordinates, valid bits, solve requests, VSYNC
       watchdog, flags
     - clk
     -
   * - ``degamma``
     - Code of the field's colour to 16-bit linear light
     - clk
     - degamma
   * - ``zone_stats``
     - Zone maximum and sum, mean at the end of each zone row
     - clk
     - stats0, stats1
   * - ``solver``
     - Zone targets and eight Gauss-Seidel sweeps a colour on N = 2 MAC lanes
     - clk
     - coef0, coef1, iter0, iter1, field (write)
   * - ``backlight``
     - LED column values once a line, five-tap sum a pixel
     - clk
     - spread, field (read)
   * - ``compensate``
     - Multiply by the reciprocal of the backlight, clamp, panel encode
     - clk
     - recip, panel
   * - ``pnl_out``
     - Asynchronous FIFO back to vid_clk (32 words of code and field), timing delay line,
       output registers, ``pnl_clk``
     - clk, vid_clk
     - flops
   * - ``led_link``
     - Four serial lanes at clk/8 with a latch strobe
     - clk
     - field (read)
   * - ``spi_port``
     - SPI mode 0 slave
     - spi_sclk, clk
     -
   * - ``regs``
     - Registers, table windows, host access arbitration
     - clk
     -
   * - ``mbist``
     - March C- controller, one collar beside each macro
     - clk
     - all 11, through their BIST ports
   * - ``jtag_tap``
     - IEEE 1149.1 TAP with MBIST control and scan select
     - jtag_tck
     -
   * - ``test_ctrl``
     - Scan enable, clock-gate test enable, reset bypass, pad sharing
     -
     -

The pipeline takes a fixed 14 ``clk`` cycles from a pixel leaving ``pix_fifo`` to its panel
code. ``pnl_out`` delays DE, HSYNC and VSYNC by D = 28 ``vid_clk`` cycles from the input register
of ``vid_in`` to the panel output register and reads one panel code for each delayed DE cycle.
D must cover 6 ``vid_clk`` cycles plus 30 ``clk`` cycles, which is 24.75 ``vid_clk`` cycles at
75 MHz, so 28 leaves a margin of 3 cycles at the fastest pixel clock.

SRAMs, clock gates, synchronizers and pads stand behind wrappers (``sram_1p``, ``clock_gate``,
``sync_bit``, ``sync_reset``, ``pad_in``, ``pad_out``). The chip is implemented flat as one
level, ``tcon_chip``, which holds the pad ring and the core ``u_core`` (``tcon_core``).


Clocks and modes
================

.. list-table:: Clocks (periods in ns)
   :header-rows: 1
   :widths: 14 40 23 23

   * - Clock
     - Source
     - func, mbist, tap
     - shift, capture
   * - ``clk``
     - pad ``clk``
     - 8.333
     - 40
   * - ``vid_clk``
     - pad ``vid_clk``, forwarded by the video source
     - 13.333
     - 40
   * - ``pnl_clk``
     - generated on port ``pnl_clk`` from vid_clk, divide by 1
     - 13.333
     - 40
   * - ``spi_sclk``
     - pad ``spi_sclk``
     - 100
     - 40
   * - ``led_clk``
     - generated on port ``led_clk``, clk divided by 8
     - 66.664
     - 320
   * - ``jtag_tck``
     - pad ``jtag_tck``
     - 50
     - 50

Every clock has 0.25 ns of setup uncertainty, 0.05 ns of hold uncertainty and 5% OCV. Setup is
checked at the slow corner (1.08 V, 125 C) and hold at the slow and fast corners, in each mode. The
source clocks are asynchronous to each other in functional operation, and each crossing goes
through a synchronizer (``sync_bit``, ``sync_reset``) or one of the two FIFOs. In shift the
tester drives ``clk``, ``vid_clk`` and ``spi_sclk`` with one waveform, and the chains cross
between them through lockup latches. In capture the tester pulses one domain at a time, so the
crossings keep their functional bounds.

.. list-table:: Modes
   :header-rows: 1
   :widths: 12 12 12 14 50

   * - Mode
     - test_mode
     - scan_mode
     - Scan enable
     - Purpose
   * - func
     - 0
     - 0
     - 0
     - Normal operation
   * - mbist
     - 0
     - 0
     - 0
     - March C- at 120 MHz on all 11 macros at once, started through the TAP
   * - tap
     - 0
     - 0
     - 0
     - TAP access while the core runs. The TAP's outputs into the core are timed as
       crossings.
   * - shift
     - 1
     - 1
     - 1
     - Scan shift at 25 MHz
   * - capture
     - 1
     - 1
     - free
     - Stuck-at capture at the tester clock. Scan enable and ``rst_n`` are left free, so that
       their paths to every SE and reset pin are timed.

``scan_mode`` is a register in the TAP that the SCAN instruction sets. The shift and capture
constraints hold it by case analysis on that register's output.

The LED serializer runs on ``clk`` with an enable every eighth cycle. ``led_clk`` is a flop
output, so the link adds no clock tree. While a transfer shifts its bits it is high for four
``clk`` cycles and low for four, and otherwise it stays low. ``led_data`` and ``led_latch``
change four ``clk`` cycles after ``led_clk`` rises, from their own flops, in the phase in which
``led_clk`` falls. The receiver samples data on the rising edge. The paths from ``clk`` to these
outputs therefore carry a multicycle exception, and a testbench assertion checks the phase in
every run.

``pnl_clk`` is ``vid_clk`` forwarded through a clock gate cell with its enable tied high
(``u_pnl_clock_gate``), in phase with the clock of the panel output registers.
An inverted copy would leave the panel data short of setup at the slow corner through the
10 pF board load.

Counts in core clock cycles
---------------------------

Several units count time in ``clk`` cycles, so their times follow the core clock. The counts that
you can see at the pins and in the registers, and what you program for each clock, are given in
the interface specification, section Core clock counts, table Host-visible counts in core clock
cycles. That section also says what the 150 MHz column stands for. The counts inside the chip are
given below.

A synchronizer (``sync_bit``, ``sync_reset``) passes a change in two edges of its destination
clock. When the change is asynchronous to that clock, the first stage can take it one edge late, so
the change takes at most three cycles. The crossings into ``vid_clk``, ``spi_sclk`` and
``jtag_tck`` count in their own clocks and keep their times at 150 MHz, and so does each rule that
the interface specification gives in pixel clock, SCLK or TCK periods, because its ``clk`` part
only grows shorter. The read pointers that cross back to the write side of each FIFO feed no full
flag and no other logic.

.. list-table:: Internal counts in core clock cycles
   :header-rows: 1
   :widths: 34 14 13 13 26

   * - Behaviour
     - ``clk`` cycles
     - 120 MHz
     - 150 MHz
     - Note
   * - ``rst_n`` rising to the release of the core reset (``u_core_reset``)
     - at most 3
     - 25.0 ns
     - 20.0 ns
     -
   * - CONTROL.PIX_RESET or SOLVER_RESET set, to the reset of its logic
     - 1
     - 8.3 ns
     - 6.7 ns
     - through the hold flop, then asserted asynchronously in both clocks
   * - CONTROL.PIX_RESET or SOLVER_RESET cleared, to the release of ``u_pix_reset`` or
       ``u_solver_reset``
     - 3
     - 25.0 ns
     - 20.0 ns
     - The hold flop is a ``clk`` flop, so the release is synchronous. ``u_vid_pix_reset``
       releases at most 3 ``vid_clk`` cycles after the hold flop.
   * - ``spi_cs_n`` high to the end of the SPI hold (``u_cs_n_sync``, ``spi_hold``)
     - at most 4
     - 33.3 ns
     - 26.7 ns
     -
   * - SPI request to the register bus (``u_request_sync``, ``bus_req``)
     - at most 4
     - 33.3 ns
     - 26.7 ns
     - The reply crosses back in 3 SCLK periods at most (``u_ack_sync``).
   * - MBIST START or STOP_REQ to the start or stop request in ``clk`` (``u_start_sync``,
       ``u_stop_sync``)
     - at most 4
     - 33.3 ns
     - 26.7 ns
     - The TAP holds each for one TCK period, at least 6 ``clk`` cycles at either clock.
   * - Video word through ``pix_fifo``, from its write to the head register
     - at most 4
     - 33.3 ns
     - 26.7 ns
     - write pointer synchronizer, then the head register
   * - Panel FIFO underflow to FLAGS.PANEL_UNDERFLOW (``u_underflow_sync``)
     - at most 5
     - 41.7 ns
     - 33.3 ns
     - The acknowledge crosses back in 3 ``vid_clk`` cycles at most.
   * - ``clk`` part of the panel delay D (see Data flow)
     - 30
     - 250 ns
     - 200 ns
     - At 150 MHz this is 15 ``vid_clk`` cycles at 75 MHz, so D leaves 7 cycles of margin.
   * - ``clk`` part of the least ``rst_n`` low (see Resets)
     - 4
     - 33.3 ns
     - 26.7 ns
     - The pixel clock part sets the minimum at both clocks.
   * - ``clk`` part of the least CONTROL.PIX_RESET (see Resets)
     - 8
     - 66.7 ns
     - 53.3 ns
     - The pixel clock part sets the minimum at both clocks.
   * - Least CONTROL.SOLVER_RESET (see Resets)
     - 4
     - 33.3 ns
     - 26.7 ns
     - Two SPI frames always take longer.
   * - ``jtag_trst_n`` low, seen as an MBIST stop through ``u_stop_sync``
     - more than 1
     - more than 8.3 ns
     - more than 6.7 ns
     - The least length of one TCK period covers it at both clocks.
   * - MBIST run, MBIST_ACTIVE and the reset request high
     - 5,136
     - 42.80 us
     - 34.24 us
     - 5,120 accesses and 16 cycles of entry and exit
   * - Solve of the chip testbench's workload, the sign-off figure bench_solve_cycles of release
       1.2
     - 13,352
     - 111.3 us
     - 89.0 us
     - 2.0% of a field at 180 fields/s at 120 MHz (666,667 cycles), 1.6% at 150 MHz
       (833,333 cycles)
   * - Solve goal, from the sign-off goal solve_rate (see Solver)
     - 13,376
     - 111.5 us
     - 89.2 us
     -

The solve and the LED transfer of a field must both end within the least field period, which is
the EARLY_VSYNC window of the interface specification's table. At either clock a solve takes a
small part of a field at 180 fields/s, so the solve rate needs no change for the faster clock.
None of the counts above has a setting that you program.


Resets
======

.. list-table:: Resets
   :header-rows: 1
   :widths: 15 19 30 18 18

   * - Reset
     - Source
     - Clears
     - Keeps running
     - Minimum length
   * - ``rst_n`` low
     - Pad, asserted asynchronously, released through ``sync_reset`` in clk and in vid_clk
     - Everything except the TAP state machine and instruction. While ``test_mode`` is low,
       also the TAP's outputs into the core (MBIST start, ``scan_mode``).
     - TAP
     - 1 us (four cycles of clk and of a pixel clock down to 4 MHz)
   * - CONTROL.PIX_RESET = 1
     - Register level, through ``sync_reset`` in clk and in vid_clk
     - ``vid_in``, ``pix_fifo`` (both sides), ``frame_ctrl``, ``degamma``, ``zone_stats``,
       ``backlight``, ``compensate``, ``pnl_out`` (both sides), STATS_VALID, FIELD_VALID
     - Registers, SPI, solver, LED link, MBIST, TAP
     - 2 us (8 vid_clk and 8 clk cycles)
   * - CONTROL.SOLVER_RESET = 1
     - Register level, through ``sync_reset`` in clk
     - Solver, FIELD_VALID
     - Everything else
     - 4 clk cycles
   * - MBIST run
     - Reset request of the MBIST controller, held for the run
     - As PIX_RESET and SOLVER_RESET together. The LED link drops its transfer for a blank one.
     - Registers (tables blocked), SPI, LED link, TAP
     - The run
   * - ``spi_cs_n`` high
     - Pin, asynchronous
     - SPI shift logic
     - Everything else
     - One SCLK period (100 ns)
   * - ``jtag_trst_n`` low, or five TCK rising edges with TMS high
     - Pin
     - TAP state machine, instruction (to IDCODE), TAP data registers, ``scan_mode``
     - Everything else. ``jtag_trst_n`` low also asks a running MBIST to stop, and a reset
       through TMS does not.
     - One TCK period (50 ns)

No port accepts a transfer while the logic behind it is in reset. SPI frames that meet ``rst_n``
are ignored, video is discarded while the pixel path is in reset, and table accesses are
blocked while MBIST runs. The registers and the table windows stay open during the pixel-path
and solver resets, so you can load the tables while both are held. Two separate SPI frames
take at least 5.6 us, so setting a reset bit in one frame and clearing it in the next always
meets the minimum lengths above.

Each reset of one clock domain acts alone. ``spi_cs_n`` high resets the SPI shift logic and
nothing on the ``clk`` side. The write data flops are reset by ``rst_n`` alone, so a write word
that was complete before ``spi_cs_n`` rose stays written, even one completed on the last SCLK
edge of the frame, and an incomplete one is dropped. ``jtag_trst_n`` resets the ``jtag_tck``
domain alone. ``rst_n`` resets the ``clk`` and ``vid_clk`` domains together, and the pixel-path
reset always resets both sides of each FIFO, so that neither side keeps stale words, pointers
or syncs.

**SPI after rst_n.** The SPI shift logic is reset asynchronously while ``rst_n`` is low, while
``spi_cs_n`` is high, or while ``spi_hold`` is set. ``spi_hold`` is a ``clk`` flop that the core
reset sets and that is cleared only after a synchronized ``spi_cs_n`` has been seen high. A
frame cut by ``rst_n`` is therefore ignored to its end, and its remaining bits are not decoded
as a command. The SPI logic is not released by SCLK edges, which only a transfer brings. The
least time from ``rst_n`` rising to ``spi_cs_n`` falling is given in the interface
specification, section SPI.

**Start-up.** CONTROL.PIX_RESET and CONTROL.SOLVER_RESET are 1 after ``rst_n`` and again when an
MBIST run ends. The SRAMs hold random data at power-up and March data after MBIST, so the pixel
path and the solver are kept in reset until you have loaded the tables and cleared both bits.
Because ``rst_n`` can fall in the middle of a host write, treat every table as undefined after
``rst_n`` and reload it before you clear the bits. When ``rst_n`` is released the LED link sends
one frame of zeros and latches it at once, so the LED drivers do not show their power-up state.

**Pixel path.** After the pixel-path reset ends, ``vid_in`` discards input up to the first
rising edge of VSYNC. That VSYNC starts field R with frame parity 0. It is accepted however soon
it follows the last VSYNC accepted before the reset. A VSYNC that is already high when the reset
ends counts as that first rising edge.

**Scan.** In scan (``test_mode`` and ``scan_mode`` both set) every reset except the TAP's is
taken straight from ``rst_n`` through the test bypass of its ``sync_reset``.


Field and frame timing
======================

Fields come in the order R, G, B, and frame n is made of its three fields. A field starts at an
accepted rising edge of VSYNC (``vid_vsync`` sampled in vid_clk and carried through
``pix_fifo``). The field counter f (0 R, 1 G, 2 B) advances at each accepted VSYNC, and the
frame parity n toggles when f wraps from 2 to 0. A write of 1 to CONTROL.FIELD_RESYNC makes the
next accepted VSYNC start field R, and the parity toggles there as it does at a normal wrap.

.. list-table:: Work during field c of frame n
   :header-rows: 1
   :widths: 16 84

   * - Unit
     - Work
   * - ``zone_stats``
     - Collects colour c into region c of stats RAM n mod 2.
   * - ``compensate``
     - Uses the LED solution of colour c from field RAM region c if FIELD_VALID[c] was set at
       the field start, else DEFAULT_BL as the backlight of all pixels.
   * - ``led_link``
     - At the field start, sends the 128 intensities of region c (zeros if FIELD_VALID[c] is
       clear). The latch strobe follows at the start of line LATCH_LINE of the field, or at the
       end of the transfer if that is later.
   * - ``solver``
     - At the field start, is asked to solve colour c-1 (mod 3) from the statistics written
       in the previous field, if that field was complete (at least 8 ZONE_H lines and 18,432
       ``clk`` cycles). If the statistics of its last zone row are still being written, the
       request waits for them, at most about 20 ``clk`` cycles.

.. list-table:: Solve requests
   :header-rows: 1
   :widths: 22 18 32 28

   * - Field
     - Colour solved
     - Statistics read from
     - First displayed in
   * - R of frame n
     - B
     - stats RAM (n-1) mod 2, region B
     - field B of frame n
   * - G of frame n
     - R
     - stats RAM n mod 2, region R
     - field R of frame n+1
   * - B of frame n
     - G
     - stats RAM n mod 2, region G
     - field G of frame n+1

Each colour is thus displayed one frame after its statistics were collected. The solver
writes region c-1 of the field RAM while the backlight and the LED link read region c, and
``zone_stats`` writes region c of one stats RAM while the solver reads region c-1 of the same or
the other RAM, so no region is written and read in the same field.

.. list-table:: Valid bits
   :header-rows: 1
   :widths: 24 34 42

   * - Bits
     - Set
     - Cleared
   * - STATS_VALID[ram][c] (6)
     - when zone row 7 of that region is written
     - at the start of collection into that region, by ``rst_n``, the pixel-path reset and
       MBIST start
   * - FIELD_VALID[c] (3)
     - when a solve of colour c completes
     - by ``rst_n``, the pixel-path reset, the solver reset and MBIST start

A solve is aborted only by a reset. A request that arrives while the solver is busy is
dropped and sets the sticky flag OVERRUN, and that colour keeps its previous solution. A field
with fewer than 8 ZONE_H lines leaves its region invalid, so that colour is not solved in the
next field and keeps its previous solution too.

**Least field period.** A VSYNC less than MIN_FIELD_CYCLES = 18,432 ``clk`` cycles after the
previous accepted one is ignored and sets EARLY_VSYNC. The pixels after it continue the current
field, beyond the grid if the field runs long. The solve of colour c-1 and the LED transfer of
colour c start at the same VSYNC, and each must end before the next one. The solve must end
because a request while it runs is an overrun, and the transfer because the next field starts a
new one. A transfer takes 4,096 cycles and a solve 13,323 cycles when it never waits (see
Solver). The period is the sum of the two rounded up to a multiple of 1,024, which leaves 1,013
cycles for a request that waits for its statistics, for the solve's waits on the stats and field
RAMs and for host coefficient accesses, even if the solve started only after the transfer. The
solver unit testbench measured up to 14,098 cycles with a host coefficient access every few
cycles, and up to 13,526 with sparse grants. At 180 fields/s a field lasts far longer (see
Counts in core clock cycles), so the limit matters only for the reduced frames of the testbench.

**Latch position.** The LED drivers take the new intensities at the latch strobe. Set
LATCH_LINE to the panel line at which the panel starts to show the new field, so that colour c
does not light while the panel still shows rows of colour c-1. The line is counted in ``clk`` on
the pipeline's line count, and the strobe is requested once a field, at the first line with
y >= LATCH_LINE. If the field has fewer lines, its transfer is not latched, and the next
transfer replaces it.

**Video loss.** If no VSYNC is accepted for VSYNC_TIMEOUT x 1024 ``clk`` cycles (see the
interface specification, section Core clock counts), VIDEO_TIMEOUT is set and the LED link
sends a frame of zeros followed at once by a
latch strobe, independent of LATCH_LINE and of ``vid_clk``. The watchdog is reset by ``rst_n``
only, not by the pixel-path reset. It is armed by each accepted VSYNC, stays unarmed after
``rst_n`` until the first one, and re-arms at the next accepted VSYNC after it fires. The same
blank transfer is sent once when ``rst_n`` is released and once at MBIST start.

**Pixel-path reset and the LEDs.** Each rise of CONTROL.PIX_RESET, by an SPI write or at the end
of an MBIST run, requests the same blank transfer, one ``clk`` cycle after the bit changes. A
transfer in progress is dropped unlatched, as for the other blank requests, and writing 1 while
the bit is set requests nothing. The LEDs stay dark until the first field transfer after the
pixel path restarts is latched.

**Coordinates.** In ``clk``, after the FIFO, a line is one run of DE high. The pixel index x
restarts at 0 at each rise of DE, and the line index y counts the runs since the field start.
The zone and in-zone coordinates are kept as counters:

* zone column zc = x / ZONE_W, in-zone column ux = x mod ZONE_W,
* zone row zr = y / ZONE_H, in-zone row uy = y mod ZONE_H.

The grid is 16 ZONE_W pixels wide and 8 ZONE_H lines high. Pixels with x >= 16 ZONE_W and lines
with y >= 8 ZONE_H are beyond the grid. They add no statistics and get panel code 0. ZONE_W and
ZONE_H take effect at the next accepted VSYNC, and the compares against them are
greater-or-equal, so a change cannot run a counter past its end. The line and field flags are
defined in the interface specification, section Registers.


Number formats and arithmetic
=============================

The reference model matches the steps below bit for bit. Values are unsigned unless marked
signed. Products and sums are exact at full width, ``>>`` shifts right without rounding, and
``>>>`` is an arithmetic shift (floor). ``w[a +: n]`` is the n-bit field of w starting at bit a.

.. list-table:: Formats
   :header-rows: 1
   :widths: 30 12 58

   * - Quantity
     - Bits
     - Format
   * - code, code0, pslope, pfrac
     - 8
     - unsigned integer
   * - lin, zmax, mean, t, x, C, B, tau, R0, slope
     - 16
     - unsigned integer (tau is a transmittance in UQ0.16)
   * - zsum
     - 28
     - unsigned integer
   * - MEAN_MUL
     - 16
     - unsigned, scaled by 2^-24
   * - TARGET_MIX
     - 8
     - unsigned, scaled by 2^-8
   * - coupling a
     - 16
     - UQ0.16
   * - reciprocal of the self term r
     - 16
     - UQ4.12
   * - spread weights wv, wh
     - 12
     - UQ0.12
   * - D
     - 22
     - signed

Degamma
-------

The field's colour c (0 R, 1 G, 2 B) selects the code and the linear value::

   code = vid_data[8*(2-c) +: 8]
   word = degamma_ram[code]
   lin  = word[16*c +: 16]

Zone statistics
---------------

For each zone of the field's colour::

   zmax = max(lin)
   zsum = sum(lin)
   mean = min(65535, (zsum * MEAN_MUL) >> 24)

zsum needs no saturation while ZONE_W x ZONE_H <= 4095. Set MEAN_MUL to
round(2^24 / (ZONE_W x ZONE_H)). The reset value 6991 suits the reset zone of 40 x 60 pixels.
Each zone is stored as ``{mean, zmax}`` (mean in bits [31:16]) at stats RAM address
c*128 + zr*16 + zc.

Target
------

::

   d = (zmax > mean) ? zmax - mean : 0
   t = zmax - ((d * TARGET_MIX) >> 8)

Coefficients
------------

Zone z = zr*16 + zc has 7 words of 64 bits at linear index i = 7z + k (k = 0 to 6). Index
i < 512 is ``coef_ram0[i]`` and the rest ``coef_ram1[i - 512]``. Slot s of word k is bits
[16s +: 16], and the 28 slots q = 4k + s hold:

.. list-table:: Coefficient slots
   :header-rows: 1
   :widths: 20 80

   * - Slot q
     - Content
   * - 0 to 10
     - couplings of window positions p = 0 to 10
   * - 11 to 22
     - couplings of window positions p = 13 to 24
   * - 23
     - coupling of window position p = 11 (left neighbour)
   * - 24
     - reciprocal r of the self term
   * - 25 to 27
     - 0

The window position is p = (dy + 2) * 5 + (dx + 2) for dy, dx in -2 to 2, with neighbour zone
(zr + dy, zc + dx) and p = 12 the zone itself. A neighbour outside the 16 x 8 grid contributes
0. The left neighbour comes last because it is the value updated just before.

Zone update
-----------

Zone z is updated from the latest value x(j) of each neighbour::

   P    = sum over the 24 neighbours of a(z,p) * x(neighbour)     exact, < 2^37
   S    = P >> 16
   D    = t(z) - S                                               signed
   x(z) = clamp(0, 65535, (D * r) >>> 12)

Backlight
---------

For line y of field c, with zone row zr and in-zone row uy, the 16 column values are::

   wv[k] = spread_ram[256 + uy][12*k +: 12]                              k = 0 to 4
   C(zc) = min(65535, (sum over k of wv[k] * x_c(zr + k - 2, zc)) >> 12)   zc = 0 to 15

For the pixel at in-zone column ux of zone column zc::

   wh[k] = spread_ram[ux][12*k +: 12]
   B     = min(65535, (sum over k of wh[k] * C(zc + k - 2)) >> 12)

x_c is read from field RAM region c. Rows outside 0 to 7 and columns outside 0 to 15 contribute
0. If FIELD_VALID[c] was clear at the field start, B = DEFAULT_BL.

Compensation
------------

The reciprocal is looked up on B normalized by its leading zeros, so dim zones keep their
precision::

   if B == 0:  tau = (lin == 0) ? 0 : 65535
   else:
     lz    = leading zeros of B (16 bits)
     Bn    = B << lz                       bit 15 set
     idx   = Bn[14:6]
     frac  = Bn[5:0]
     R0    = recip_ram[idx][15:0]
     slope = recip_ram[idx][31:16]
     R     = max(0, R0 - ((slope * frac) >> 6))
     tau   = min(65535, ((lin * R) << lz) >> 15)

The table is meant to hold R0(idx) = 2^31 / (32768 + 64 idx), clipped to 65535, and
slope(idx) = R0(idx) - R0(idx + 1). tau is then lin / B in UQ0.16.

Panel encode
------------

The panel index is companded at the dark end::

   if tau < 4096:  pidx = tau >> 5,          pfrac = (tau & 31) << 3
   else:           pidx = 112 + (tau >> 8),  pfrac = tau & 255
   word   = panel_ram[pidx]
   code0  = word[16*c +: 8]
   pslope = word[16*c + 8 +: 8]
   code   = min(255, code0 + ((pslope * pfrac) >> 8))

pidx runs from 0 to 367. Pixels beyond the grid get code 0.


Solver
======

The solver solves one colour at a time with eight Gauss-Seidel sweeps over the 128 zones in
raster order. Each update uses the latest value of each neighbour. In sweep 1 a zone that has
not yet been updated in this solve enters as 0, so only zones j < z contribute, and no iterate is
read before it is written. The reference model does the same. After sweep 8 the 128 values are
the LED intensities of that colour, stored at field RAM address c*128 + z.

The number of lanes N is 2. The requirements let N lie anywhere from 2 to 8 after trial
synthesis and ask for the value whose first synthesis comes nearest the planned size. The zone
loop below closes only for N of 2 to 4 (see the end of this section), and N = 3 would need 9
coefficient words a zone, 1,152 against the 1,024 of the coefficient RAMs. The first synthesis
of the whole chip gave 39,334 logic cells with N = 4, against a planned 32,000. With the same
synthesis settings N = 4 now gives 39,412 logic cells (41,791 cells with buffers, ties, pads and
macros) and N = 2 gives 36,636 (39,001), so N = 2 comes nearer and is used. No other N in the
range is nearer, since N = 3 cannot be built and N above 4 cannot close the loop. The planned size
is corrected to the count of N = 2, 36,636 logic cells. Buffers, ties, pads and macros are left
out of the count because the layout replaces the buffers and the others are fixed.

With N = 2 MAC lanes the solver multiplies two coefficient slots a cycle and updates a zone
every ceil(25/N) = 13 cycles, 8 x 128 x 13 = 13,312 cycles a colour. It reads the same seven
coefficient words a zone as before, in phases 1, 3, 5, 7, 9, 10 and 12, and holds each word in
the coefficient register for the two cycles in which its low slots (0 and 1) and then its high
slots (2 and 3) go to the lanes. Each lane forms its 16 x 16 product as two 16 x 8 partial
products, because a single 16 x 16 multiplier took 8.4 ns at the slow corner.

The iterate RAMs hold x(z) in ``u_iter_ram0`` and t(z) in ``u_iter_ram1``, both at address z. The
target copy is the solver's only access to the stats RAM. It reads the 128 statistics words with
up to four reads in flight and writes a target into ``u_iter_ram1`` in every cycle without a
target read, so it runs well ahead of sweep 1. A window read fills the window of a later zone j
(m + 1, m + 2, or column 0 or 1 of the next zone row). In sweep 1 the reads of rows at or below
zone j's own row are not issued when zone j is itself in sweep 1, and those neighbours enter as 0.
Neighbours outside the grid enter as 0 too, and so does window position 10 in the first two
zone columns. The field-RAM writes overlap the eighth sweep through a queue of four entries. At
a change of zone row the window costs no cycle, because the read slots of zone columns 14 and 15
fetch columns 0 and 1 of the next row.

The pipeline holds for a cycle when a host coefficient access takes the RAM (one cycle an
access), in sweep 1 when the zone's target has not been copied yet, and in sweep 8 when the
field-write queue is full. A macro's read data reaches its output two cycles after the read
whether the pipeline holds or not, so each read RAM has a skid register of two words that keeps
the data until the held pipeline takes it. SOLVE_CYCLES counts from the cycle of the first
granted stats read to the cycle of the last granted field-RAM write, both included, and
saturates at 65,535. Its goal is at most 8 x 128 x 13 + 64 = 13,376 cycles, with every request
granted. The unit testbench measured 13,323 cycles with every request granted, 13,323 to 13,386 with random grants, and
13,375 to 13,526 with sparse grants (15% of the stats reads and 10% of the field writes
granted). Lines shorter than about 90 cycles leave the field writes too few field-RAM cycles
(see Backlight) and also lengthen the solve.

Zone z + 1 needs x(z) in its last product. The term of window position 11 is therefore
multiplied apart from the others, and the difference is formed as::

   D = (t * 2^16 + 65535 - P_rest - q) >>> 16

where P_rest is the sum of the other 23 products and q the position-11 product. This equals
t - ((P_rest + q) >> 16) exactly. The schedule below repeats every 13 cycles. It shows the
phases 0 to 12 of zone m. In phase k, for k from 0 to 11, slots 2k and 2k + 1 of zone m are at
the multipliers, which are word k/2 (rounded down) of the zone, its low slots in even phases and
its high slots in odd ones. Slot 23, the position-11 coupling, enters the lanes as 0. In phase
12 word 6 is in the coefficient register and the lanes multiply 0.

.. list-table:: Solver loop schedule
   :header-rows: 1
   :widths: 6 12 13 16 21 16 16

   * - Phase
     - Coefficient read
     - Multipliers
     - Accumulator
     - Update
     - Iterate RAM 0
     - Window and target
   * - 0
     -
     - slots 0, 1
     - holds P_rest(m-1)
     -
     - read row +0 of the new column for m+1
     - load slots 2, 3
   * - 1
     - m word 2
     - slots 2, 3
     - starts with slots 0, 1
     - D(m-1) from t, P_rest and q
     - read row +1 for m+1
     - load slots 4, 5
   * - 2
     -
     - slots 4, 5
     - adds slots 2, 3
     - D times r, byte partial products
     - read row +2 for m+1
     - load slots 6, 7
   * - 3
     - m word 3
     - slots 6, 7
     - adds
     - Q = sum of the partial products
     -
     - load slots 8, 9; issue the read of t(m)
   * - 4
     -
     - slots 8, 9
     - adds
     - x(m-1) = clamp(Q >>> 12) into the update register
     -
     - load slots 10, 11 (position 10 from the update register, still x(m-2), 0 at zone
       columns 0 and 1)
   * - 5
     - m word 4
     - slots 10, 11
     - adds
     - x(m-1) valid
     - write x(m-1), also into the field queue when zone m-1 is in sweep 8
     - load slots 12, 13; t(m) arrives
   * - 6 to 9
     - m word 5 (7), m word 6 (9)
     - slots 12 to 19
     - adds
     -
     -
     - load slots 14 to 21
   * - 10
     - m+1 word 0
     - slots 20, 21
     - adds
     -
     - read row -2 for m+2
     - load slots 22, 23 with the position-11 slot at 0
   * - 11
     -
     - slots 22, 23 (23 at 0); keep a11(m) (0 at zone column 0)
     - adds
     -
     - read row -1 for m+2
     - window shifts (or reloads at a row start)
   * - 12
     - m+1 word 1
     - none; keep r(m)
     - adds slots 22, 23, P_rest(m) complete
     - q(m) = a11(m) x(m-1), byte partial products
     -
     - load slots 0, 1 of m+1

The coefficient register takes a word at the end of phases 12, 1, 3, 5, 7, 9 and 11 and holds
it otherwise, since each read returns three cycles before its word is first multiplied. The
coefficient RAM is idle in six cycles of every thirteen. A host access still holds the solver
for a cycle, as with every other N, so that the host path keeps its timing.

x(m-1) enters the update register at the end of phase 4 of zone m, so that in phase 4 the
register still holds x(m-2) for window position 10. q(m), the product with x(m-1), is formed
last, at phase 12. Phase 1 of zone m+1 adds it as the last partial sum, and the difference, the
reciprocal multiply, the sum of its partial products and the clamp take phases 1 to 4, so x(m) is
in the update register at the end of phase 4 of zone m+1. The update takes 4 cycles from the
last partial sum back into the window, one less than the bound of 5, and the loop, with q's
multiply and accumulate, needs 7 of the 13 cycles. Phase 0 is left idle so that the accumulator
keeps P_rest(m-1) until the difference is formed.

A solve starts in phase 10 of zone -1, which issues the first coefficient read, and ends after
phase 5 of zone 1024, a drain slot that issues no reads and only writes x(1023) of sweep 8 (zone
127). The write of phase 5 in zone 0 is skipped. The same loop needs 7 cycles at any N, so it
closes at N = 2, 3 or 4 (13, 9 or 7 cycles a zone) and cannot close at N = 5 to 8 (5 or 4 cycles).


LED link
========

A transfer carries the 128 intensities of one colour, 16 bits each, on four lanes. Each
intensity is sent MSB first.

.. list-table:: LED lanes
   :header-rows: 1
   :widths: 20 40 40

   * - Lane
     - Zones, in raster order
     - Zone rows
   * - ``led_data[0]``
     - 0 to 31
     - 0 and 1
   * - ``led_data[1]``
     - 32 to 63
     - 2 and 3
   * - ``led_data[2]``
     - 64 to 95
     - 4 and 5
   * - ``led_data[3]``
     - 96 to 127
     - 6 and 7

A lane sends 512 bits in 512 ``led_clk`` periods, 4,096 ``clk`` cycles (times in the interface
specification, section Core clock counts). ``led_clk``
pulses only for these bits, exactly 512 rising edges a transfer, and is low otherwise, so the
drivers' shift registers hold the frame until the latch. ``led_latch`` is high for 8 ``clk``
cycles, and the drivers take it on its own rising edge. It follows the last bit at once for a
blank transfer, and at the later of the last bit and the start of line LATCH_LINE for a field
transfer. Between transfers ``led_data`` is 0. A new request (a field start or a blank transfer)
restarts the link, and a transfer still in progress is dropped unlatched.


Test
====

**Scan.** Every flop outside the TAP is replaced by a scan flop after the floorplan, and eight
chains are stitched in placement order after a first global placement, with lengths within 2%
of each other. A lockup latch (``sg13g2_dllrq_1``) sits at each change of clock domain in a
chain, and no chain ends on the first stage of a synchronizer. Each chain starts at a flop
beside its scan-in pad. Each clock gate is an ``sg13g2_slgcp_1`` whose test enable is on in
scan.

To enter scan, drive ``test_mode`` high and load the SCAN instruction into the TAP, which sets
``scan_mode``. scan_active = test_mode and scan_mode, and all test multiplexers (scan enable,
reset bypass, clock-gate test enable, pad sharing) select on scan_active, so a floating
``test_mode`` pin alone changes nothing. The board ties ``test_mode`` low. In scan, ``vid_de``
is the scan enable, chain k runs from ``vid_data[k]`` to ``pnl_data[k]``, and ``rst_n`` drives
every reset except the TAP's. ``rst_n`` does not reset the TAP, so you can pulse it with SCAN
loaded.

.. list-table:: Scan chains
   :header-rows: 1
   :widths: 20 25 25 30

   * - Chain
     - Scan in
     - Scan out
     - Length
   * - k = 0 to 7
     - ``vid_data[k]``
     - ``pnl_data[k]``
     - 693 to 695 flops each at the freeze netlist's placement; the layout's lengths are in
       the integration notes, section Test pin map

**MBIST.** One controller runs March C- on all 11 macros in parallel at 120 MHz::

   up(w0) up(r0,w1) up(r1,w0) down(r0,w1) down(r1,w0) up(r0)

over 512 addresses with solid data backgrounds of all 0 and all 1 (the 256-word degamma RAM skips
the upper half). That is 10 accesses at each address, 5,120 cycles at one access a cycle. You
start a run through the TAP (MBIST_CTRL.START, synchronized into ``clk``). At the start the
controller holds the pixel path and the solver in reset, clears the valid bits and blocks host
table access, and the LED link drops any transfer and sends one blank frame, latched at once.

.. list-table:: MBIST run
   :header-rows: 1
   :widths: 30 70

   * - Delay (``clk`` cycles)
     - Step
   * - 0
     - Start. MBIST_ACTIVE and the reset request rise.
   * - 4 idle
     - A_BIST_EN rises
   * - 3 idle
     - The 5,120 March C- accesses begin, one a cycle
   * - 1 idle after the last access
     - A_BIST_EN falls
   * - 5
     - Done event. DONE is set, and then CONTROL.PIX_RESET and CONTROL.SOLVER_RESET.
   * - 3
     - MBIST_ACTIVE and the reset request drop

The run's time is given in Counts in core clock cycles. A_BIST_EN comes from a ``clk`` register
of the controller, A_CLK and A_BIST_CLK are one net, and each SRAM wrapper asserts in simulation
that no access stands in the cycle before or the cycle of a change of A_BIST_EN. DONE and the
fail flags are held until the next start. MBIST_CTRL.STOP_REQ or ``jtag_trst_n`` low during a
run stops it at the next element boundary, with DONE set and RUNNING cleared, and a TAP reset
through TMS does not. ``rst_n`` aborts it. The tables then hold March data and must be
reloaded.

**TAP.** The TAP follows IEEE 1149.1 with a 4-bit instruction register and no boundary-scan
register. It reads IDCODE, starts and stops MBIST, reads its status, and selects scan. Its
instructions, data registers and TDO timing are given in the interface specification, section
JTAG TAP.


Memories
========

All 11 memories are single-port SRAM macros of the kit. Sizes are in words x bits and, for the
outline, in um.

.. list-table:: Memories
   :header-rows: 1
   :widths: 13 19 13 21 12 22

   * - Instance
     - Macro
     - Size
     - Contents
     - Users
     - Address layout
   * - ``u_degamma_ram``
     - RM_IHPSG13_1P_256x48_c2_bm_bist
     - 256 x 48, 596.48 x 118.78
     - linear R, G, B for each 8-bit code
     - degamma, host
     - code. R [15:0], G [31:16], B [47:32]
   * - ``u_stats_ram0``, ``u_stats_ram1``
     - RM_IHPSG13_1P_512x32_c2_bm_bist
     - 512 x 32, 416.64 x 191.34
     - {mean, zmax} of 3 colours x 128 zones, row accumulators
     - zone_stats, solver
     - c*128 + z for zones. Row accumulators of zone column zc, private to zone_stats: sum
       in [27:0] at 384 + 2zc, maximum in [15:0] at 385 + 2zc
   * - ``u_coef_ram0``, ``u_coef_ram1``
     - RM_IHPSG13_1P_512x64_c2_bm_bist
     - 512 x 64, 784.48 x 191.34
     - 24 couplings and the reciprocal of the self term a zone, four slots a word
     - solver, host
     - linear index 7z + k. Index 0 to 511 in ram0, 512 to 895 in ram1 (0 to 383)
   * - ``u_iter_ram0``, ``u_iter_ram1``
     - RM_IHPSG13_1P_512x16_c2_bm_bist
     - 512 x 16, 236.8 x 191.34
     - iterates and targets of the colour being solved, one macro each
     - solver
     - z (0 to 127). Iterates x(z) in iter0, targets t(z) in iter1
   * - ``u_field_ram``
     - RM_IHPSG13_1P_512x16_c2_bm_bist
     - 512 x 16, 236.8 x 191.34
     - LED intensities of 3 colours x 128 zones
     - solver, backlight, led_link
     - c*128 + z
   * - ``u_spread_ram``
     - RM_IHPSG13_1P_512x64_c2_bm_bist
     - 512 x 64, 784.48 x 191.34
     - five 12-bit spread weights a word, bits 60 to 63 zero
     - backlight, host
     - ux (0 to ZONE_W-1) horizontal, 256 + uy (to 256 + ZONE_H-1) vertical
   * - ``u_recip_ram``
     - RM_IHPSG13_1P_512x32_c2_bm_bist
     - 512 x 32, 416.64 x 191.34
     - reciprocal of the backlight and its slope
     - compensate, host
     - idx. R0 [15:0], slope [31:16]
   * - ``u_panel_ram``
     - RM_IHPSG13_1P_512x64_c2_bm_bist
     - 512 x 64, 784.48 x 191.34
     - panel code and slope for each colour
     - compensate, host
     - pidx (0 to 367). Colour c at [16c +: 16], code0 low byte, pslope high byte

Read data is registered in a flop at the macro pins with no logic before it, and a request in
cycle k gives data in cycle k + 2. A_DLY is tied to 1 and the byte masks to all ones. Each
macro sits behind a clock gate of its own, which opens for its unit, for a host access and for MBIST,
so that a host write cannot meet a closed gate. The owners arbitrate as follows: the pixel
pipeline before the host on the degamma, spread, recip and panel RAMs, the host before the
solver on the coefficient RAMs, ``zone_stats`` before the solver on the stats RAMs, and
``backlight``, then ``led_link``, then the solver on the field RAM. The outcomes are given in the
interface specification, section Collisions.


Floorplan and clocking
======================

**Pads.** The chip has 80 pads: 60 signal pads, 12 core supply pads and 8 I/O supply pads, 20
on each side.

.. list-table:: Pads per side
   :header-rows: 1
   :widths: 12 40 12 12 12 12

   * - Side
     - Signals
     - VDD, VSS
     - IOVDD, IOVSS
     - Signal pads
     - Total
   * - North
     - LED link 6, SPI 4, JTAG 5, ``clk``, ``rst_n``, ``test_mode``
     - 1, 1
     - 0, 0
     - 18
     - 20
   * - East
     - panel 14
     - 1, 1
     - 2, 2
     - 14
     - 20
   * - West
     - ``vid_clk``, ``vid_de``, ``vid_hsync``, ``vid_vsync``, ``vid_data[10:0]``
     - 2, 2
     - 1, 0
     - 15
     - 20
   * - South
     - ``vid_data[23:11]``
     - 2, 2
     - 1, 2
     - 13
     - 20

The east side's 13 outputs switch at up to 75 MHz and get two I/O supply pairs. The north side
has no room for an I/O supply pad, and its eight outputs switch at 15 MHz or less, so they draw
from the I/O ring.

**Die and core.** The core is sized for 56% utilization of the standard cells and the
1.046 mm2 of macros, and the die adds the pad ring on each side. From the die edge the ring
takes 70 um of seal-ring offset, a 70 um bond pad and a 180 um pad cell, and the core ring and
pad-to-core routing take about 40 um more, so die = core + 2 x 0.36 mm. The corner cells of a side leave the core
side plus 80 um for its 20 pads of 80 um (1,600 um), so even the smallest core below keeps
142 um spare on each side.

.. list-table:: Core and die against cell area
   :header-rows: 1
   :widths: 34 22 22 22

   * - Cell area (mm2)
     - Core area (mm2)
     - Core side (mm)
     - Die side (mm)
   * - 0.50 (at RTL freeze, low)
     - 2.76
     - 1.66
     - 2.38
   * - 0.60 (at RTL freeze, high)
     - 2.94
     - 1.71
     - 2.43
   * - 0.70 (after layout)
     - 3.12
     - 1.77
     - 2.49

Core area = (cell area + 1.046) / 0.56. The outline is fixed from the cell area measured at RTL
freeze (with scan, before the clock tree and repair) and never grows. The cell area is that of
the standard cells at global placement of the freeze netlist, with scan flops and lockup latches
and without buffers and ties, which the flow replaces; flow/freeze_area.tcl measures it. For the
freeze with N = 2 it is 0.663 mm2 (39,174 cells), so the core is 3.05 mm2, 1747.2 um wide and
1750.14 um (463 rows) high on the site grid, and the die is 2468 um square (6,091,024 um2). The
first freeze, with N = 4, had 0.697 mm2, a core of 1764 um and a die of 2484 um.

**Macro rows.** The macros stand in four rows with their pin edges facing the logic that uses
them, and are not rotated by 90 degrees.

.. list-table:: Macro rows, north to south
   :header-rows: 1
   :widths: 10 44 16 14 16

   * - Row
     - Macros, west to east
     - Width (um)
     - Orientation
     - Pin edge
   * - 1
     - coef0, iter0, stats0
     - 1,437.92
     - R0
     - south
   * - 2
     - coef1, iter1, stats1
     - 1,437.92
     - MX
     - north
   * - 3
     - field, recip, panel
     - 1,437.92
     - R0
     - south
   * - 4
     - degamma, spread
     - 1,380.96
     - MX
     - north

The solver band (MAC lanes, neighbour window, ``zone_stats``, registers, TAP, MBIST) lies between
rows 1 and 2, and the pixel band (``pix_fifo``, ``degamma``, ``backlight``, ``compensate``,
``pnl_out``) between rows 3 and 4, so each band is faced by its memories from both sides. The
pixel band runs from the video pads in the south-west to the panel pads in the east, so the panel
RAM stands at the east end of row 3, with the recip RAM of ``compensate`` beside it and the field
RAM at the west end. The 13 panel output registers, and the scan multiplexers of ``pnl_data``, are
placed at the core's east edge level with their pads.

**SPI receive logic.** ``spi_mosi`` and ``spi_cs_n`` are valid 45 ns after the falling SCLK edge,
which leaves 5 ns to the rising edge for the pad, the wire and the logic ahead of the shift,
command and address registers. Every ``spi_sclk`` register and the logic that feeds only them
(about 480 cells) is therefore fenced in the north channel next to the SPI pads, sized for 50%
of its rows. The ``clk`` side of the port is placed freely, since it meets that logic only through
the request and acknowledge crossing. Rows 2 and 3
form a double row with no pin edge inside it, and nets between the bands pass through the
channels at its ends, sized from the nets that cross. Rows 1 and 4 stand 60 um inside the core
edge, so that the nets of the north and south pads reach their logic under no macro, and each
pin edge keeps a channel of at least 40 um.

A row is at most 1.44 mm wide, so a full row leaves 224 um for its two end channels in the
smallest core (1.66 mm) and 328 um in the largest. The four rows take 4 x 191.34 = 765 um of
height and the two insets 120 um, which leaves 776 to 881 um for the two bands with their pin
channels.

**SRAM read path.** At 8.333 ns, less 0.25 ns of uncertainty, 6.82 ns of clock to DOUT (6.50 ns
at the slow corner plus 5% derate) and 0.34 ns of scan-flop setup, about 0.92 ns is left for wire
and skew. The capture flops therefore sit at the macro pins. The macro clock pins are clocked
about 0.5 ns ahead of the logic around them, which adds that margin to the read path and covers
most of the hold at the 2,054 macro input pins.

**Clock trees.** ``clk``, ``vid_clk``, ``spi_sclk`` and ``jtag_tck`` each get a tree from their
pad. ``led_clk`` is a flop output and ``pnl_clk`` a forwarded copy of ``vid_clk`` (see Clocks and
modes), so neither needs a tree of its own. The tree is built to meet the clock slew limit at the
slow corner.

**Spare cells.** Release 1.2 adds groups of spare cells to the layout, so that a late fix can be
made in metal on the routed database. A fix of a few gates must find its cells close to the logic
that it changes, because a spare gate of the smallest drive slows quickly with the length of the
wire that it drives. The
groups therefore stand on a grid over both bands, with two rows of eight groups in each band and
a column pitch of 218.4 um (an eighth of the core width), so that every point of a band is within
about 150 um of a group, and a group row stands 105 um from each macro pin edge. Three groups in
the north channel reach the LED link, the register block's SPI side and the TAP, three in the south
channel the video input, and one in each end channel of the double row the nets that pass there.

.. list-table:: Spare-cell groups
   :header-rows: 1
   :widths: 30 12 58

   * - Place
     - Groups
     - Centres (um)
   * - Pixel band
     - 16
     - y 716 and 926, x 469 + 218.4 k for k = 0 to 7
   * - Solver band
     - 16
     - y 1539 and 1750, x as in the pixel band
   * - North channel
     - 3
     - y 2075, x 600, 900 and 1800, clear of the SPI fence
   * - South channel
     - 3
     - y 389, x 600, 1150 and 1700
   * - End channels of rows 2 and 3
     - 2
     - y 1233, x 428 and 2020

A group holds what a small fix needs: two inverters, two NAND2, two NOR2, an AND2, an OR2, a 2:1
multiplexer, a buffer and two scan flops with asynchronous reset on ``clk``, with a low and a
high tie cell, 227 um2 in all. The pixel front end takes its data on ``vid_clk``, and a fix to the
input decode would need a flop there, so the two south-channel groups nearest the video pads hold
two ``vid_clk`` flops more. The 40 groups take about 9,300 um2, 1.3% of the standard-cell area,
and add 84 flops.

Every input of a spare gate is tied low and its output is left open. The flops take their data
low and their reset high from the ties, and their clock from the tree of their domain, as leaves.
They are links of the scan chains like every other flop outside the TAP, ordered by placement,
so the eight chains grow by about ten flops each. The spare gates are marked dont_touch, so that
repair neither removes nor resizes them; the flops are not, because the tree builder stops on a
dont_touch flop.

A spare cell serves the function only once a fix uses it. Until then it is the chip's provision
for metal-only changes: it has no path to an output or to any register's data, so the structure
and equivalence checks find it outside every compare cone, and the sign-off needs no entry for
it. In shift the spare flops pass scan data like any other link of their chain, and the scan
shift simulation flushes them. The outline, rows, halos, pin sides and grid are unchanged, and the
freeze utilization (55.8%) is unchanged, since spares are not part of the freeze netlist.

A metal-only fix reconnects spare cells and leaves every cell where it is. It changes the wires of
the touched nets on Metal2 to Metal5 and Via1 to Via4. Metal1 holds the cells' pins and rails, and
the router keeps signal wires off it, so its mask stays. Nothing changes on TopMetal1, TopMetal2 or
their vias, which carry the power grid.


Power
=====

A core ring and a grid on TopMetal1 (vertical) and TopMetal2 (horizontal) are fed from the 12
core supply pads. Metal5 stripes cross each macro and join its Metal4 VDD!, VDDARRAY! and VSS!
pins. Signals are routed on Metal1 to Metal5. TopMetal2 lines wider than 5 um keep 5 um apart
wherever they run side by side for more than 50 um, in straps and rings too.

The static IR drop is at most 2% of the supply (24 mV at 1.20 V) on each rail at 1.25 times the
power of the heavier workload. Because a static drop scales with current, this is 1.6% at the
simulated power, which is the figure checked. The heavier workload is MBIST on all 11 macros at
once (about 63 mW in the macros, against 16 to 29 mW in functional traffic, estimates from
typical Liberty), and the IR script compares the power of both runs to pick it.


Video timing limits
===================

All units keep up with one pixel a ``clk`` cycle as long as the video meets the limits below,
counted in ``clk`` cycles after the FIFO.

.. list-table:: Video timing limits
   :header-rows: 1
   :widths: 34 16 50

   * - Limit
     - Value
     - Set by
   * - Least ZONE_W
     - 4 pixels
     - ``zone_stats``, one frame of 4 stats-RAM cycles at the end of each zone segment
   * - Least line period, first pixel to first pixel
     - 85 cycles
     - ``backlight``, 80 field-RAM read slots for the column values of the next line
   * - Least horizontal blanking, with no in-grid pixel
     - 2 cycles
     - ``backlight``, fetch of the next line's vertical weights from the spread RAM
   * - Least vertical blanking, accepted VSYNC to the first pixel
     - 88 cycles
     - ``backlight``, column values of the first line
   * - Least field period
     - 18,432 cycles
     - solve and LED transfer (see Field and frame timing)

**Zone statistics.** ``zone_stats`` keeps the running sum and maximum of each zone column of the
current zone row in the stats RAM (see Memories). The end of each zone segment of a line takes
one frame of 4 cycles on the stats RAM: two writes on the first line of a zone row, a read, a
read, a write and a write on a middle line, and two reads on its last line. The results of the
last line pass through a two-stage multiply into {mean, zmax}. STATS_VALID of the region is set
when the last segment result of zone row 7 is written. With ZONE_W below 4, a segment end that
meets a full queue is dropped, and only that zone's word is stale. Every line of the grid must
carry at least 16 ZONE_W pixels. A shorter line (FLAGS.SHORT_LINE) leaves the statistics of its
zone row in that field undefined. The solver's statistics reads take the cycles that
``zone_stats`` leaves free, about 1 - 4/ZONE_W of them during a line, so at ZONE_W = 4 they
proceed only in blanking.

**Backlight.** The column values of the next line are computed during the current one. If a line
starts before its values are ready, they are swapped in one line late, and the line after that
is right again.


150 MHz grade
=============

The 150 MHz grade is release 1.2's chip with ``clk`` at 6.667 ns in the functional, MBIST and TAP
modes. Every other clock, port budget and mode, the outline, the pads and the macros stay as in
release 1.2, and the grade is signed off as level ``tcon150``. This section gives the plan for its
layout. It rests on release 1.2's routed layout timed at 6.667 ns with the sign-off's
parasitics, one mode and corner a run (run 45, "Run 45: release 1.2's layout at the 150 MHz
grade"). You can repeat that analysis on a routed build with ``make grade-timing``.

Where release 1.2 stands at 6.667 ns
------------------------------------

At 6.667 ns the release layout misses setup at the slow corner on 170 endpoints in each of the
three modes, and meets hold at both corners, since hold does not depend on the period. The same
170 endpoints miss in every mode, because MBIST and the TAP add no failing path of their own.

.. list-table:: Release 1.2's layout at clk 6.667 ns, functional mode
   :header-rows: 1
   :widths: 34 12 8 12 12

   * - Path class
     - Setup, slow (ns)
     - Misses
     - Hold, slow (ns)
     - Hold, fast (ns)
   * - SRAM read, 256x48
     - +0.592
     - 0
     - +4.309
     - +1.494
   * - SRAM read, 512x16
     - -0.076
     - 1
     - +5.241
     - +1.844
   * - SRAM read, 512x32
     - -0.060
     - 35
     - +5.295
     - +1.873
   * - SRAM read, 512x64
     - -0.190
     - 89
     - +5.050
     - +1.749
   * - SRAM inputs, worst of 11 macros (stats_ram0)
     - +0.014
     - 0
     - +0.398
     - +0.134 (panel_ram)
   * - Reset ``rst_n``, against its 8.333 ns bound
     - +0.264
     - 0
     - false path
     - false path
   * - Reset, synchronized core and solver (recovery)
     - +0.512
     - 0
     - +0.507
     - +0.178
   * - Reset, pixel path (recovery, removal)
     - +1.679
     - 0
     - +0.480
     - +0.167
   * - MBIST
     - +0.291
     - 0
     - +0.421
     - +0.161
   * - LED link, into ``led_clk``
     - -1.923
     - 5
     - +23.029
     - +25.018
   * - Solver MAC
     - -0.221
     - 27
     - +0.636
     - +0.220
   * - Compensation
     - -0.099
     - 2
     - +0.453
     - +0.155
   * - Statistics
     - -0.075
     - 3
     - +0.518
     - +0.179
   * - Crossing bounds (at 6.667 ns)
     - +3.248
     - 0
     - false path
     - false path
   * - I/O ports
     - +1.306
     - 0
     - +1.015
     - +0.331
   * - Rest (register block, backlight, solver control)
     - -0.289
     - 8
     - +0.429
     - +0.143

Every slack in the table moved by the period change alone, against the release figures at
8.333 ns (setup +0.264 ns, hold +0.134 ns fast, from the same runs). Most misses are short of
0.3 ns. The LED link is the exception, and layout cannot close it.

SRAM clock lead
---------------

A read path is the macro's clock to DOUT (5.60 ns for the 256x48 at slow as timed, with the 5%
derate and the slew of its clock, and 6.66 to 6.85 ns for the 512-word macros) and a capture flop
beside the pins. At 6.667 ns, less 0.25 ns of
uncertainty and about 0.34 ns of setup, only the lead of the macro clock over its read flops is
left for wire and skew. Today's leads are 0.46 to 0.95 ns, so 7 of the 11 macros miss.

Moving a macro's A_CLK earlier by a shift adds the shift to each read slack and takes it from each
input slack (address, data and enables, which are captured at A_CLK). The table gives, with
0.15 ns kept on both sides, the shift that each macro needs and the most that its inputs can give.
Hold at the macro inputs gains the shift, and read hold at fast keeps more than 1.4 ns.

.. list-table:: Lead that the reads need, and what the inputs can give, at 6.667 ns, slow
   :header-rows: 1
   :widths: 16 10 12 12 14 14 22

   * - Macro
     - Size
     - Lead today (ns)
     - Read setup (ns)
     - Input setup (ns)
     - Shift needed (ns)
     - Shift the inputs allow (ns)
   * - degamma_ram
     - 256x48
     - 0.55 to 0.59
     - +0.592
     - +0.260
     - none
     - 0.110
   * - field_ram
     - 512x16
     - 0.58 to 0.60
     - +0.087
     - +2.165
     - 0.063
     - 2.015
   * - spread_ram
     - 512x64
     - 0.73 to 0.95
     - +0.062
     - +0.539
     - 0.088
     - 0.389
   * - recip_ram
     - 512x32
     - 0.59 to 0.64
     - -0.022
     - +1.218
     - 0.172
     - 1.068
   * - panel_ram
     - 512x64
     - 0.58 to 0.68
     - -0.057
     - +1.321
     - 0.206
     - 1.171
   * - stats_ram0
     - 512x32
     - 0.58 to 0.66
     - -0.013
     - +0.014
     - 0.163
     - none (-0.136)
   * - stats_ram1
     - 512x32
     - 0.57 to 0.69
     - -0.060
     - +0.209
     - 0.210
     - 0.059
   * - coef_ram0
     - 512x64
     - 0.46 to 0.55
     - -0.190
     - +0.670
     - 0.340
     - 0.520
   * - coef_ram1
     - 512x64
     - 0.63 to 0.80
     - -0.015
     - +0.808
     - 0.165
     - 0.658
   * - iter_ram0
     - 512x16
     - 0.56 to 0.63
     - +0.059
     - +0.286
     - 0.090
     - 0.136
   * - iter_ram1
     - 512x16
     - 0.60 to 0.62
     - -0.076
     - +0.643
     - 0.226
     - 0.493

The window of a macro is the shift s of its A_CLK with s >= 0.15 - read slack and
s <= input slack - 0.15, so it is a shift from today's clock, not one lead for every macro. The
grade aims each macro at the middle of its window: about 0.24 ns for spread_ram, 0.41 for
coef_ram1, 0.43 for coef_ram0, 0.36 for iter_ram1, 0.11 for iter_ram0, 0.62 for recip_ram, 0.69
for panel_ram and 1.04 for field_ram, and no shift for degamma_ram, whose address inputs from
the register block give only 0.11 ns. In the MBIST mode the macros' BIST inputs are timed
against the same A_CLK, and their worst slack is +0.675 ns, so no shift above 0.52 ns is taken
until the grade's own run tables the BIST inputs of each macro. iter_ram0's window is 0.045 ns
wide, and the two statistics RAMs have none: their input paths need the RTL change below before
any lead closes their reads.

A whole level of the register tree is a step of about 0.8 ns (run 15 took coef_ram0 from 0.46 to
1.3 ns), wider than every window but field_ram's, recip_ram's and panel_ram's, and the leads moved
by up to 0.25 ns from the placement estimate to the routed chip. The tree therefore takes each
macro clock from a level that arrives earlier than its target, and a scripted stage on the routed
database adds delay cells to that branch, in steps well under 0.045 ns, until the shift sits in
its window, before the ECO stage.
Read hold at fast loses the shift at fast and keeps more than 1.4 ns for any shift under 0.35 ns.
Input hold at the macros gains it.

The read paths above start at A_CLK. The paths named after a wrapper's ``dout`` (for example
``spread_ram.dout`` into the backlight multiplier) start at the wrapper's read register, which
stands at the macro pins, so the shift does not move them.

The Liberty views of the macros give a least high pulse of 0.4 ns on A_CLK and no least period.
Each clock phase is 3.333 ns at 6.667 ns, so the pulse width holds with room. The macros' least
cycle time at 150 MHz is not in the views, and the plan cannot show it (see below).

Reset distribution
------------------

Today the repair builds the reset nets. The worst ``rst_n`` path runs from the pad through 31
cells to the bypass multiplexer of ``u_vid_pix_reset``: the pad (1.28 ns), five delay cells
(2.9 ns) and 25 buffers of the slew and timing repairs (3.7 ns), 8.07 ns in all. It meets its
bound by 0.264 ns only because the constraints write that bound as 8.333 ns, apart from
``clk_period``. Held to one grade period it would miss by 1.40 ns. The synchronized resets reach
their registers through up to 21 cells (``u_solver_reset`` to the MAC, 5.09 ns, recovery
+0.512 ns at 6.667 ns), and the pixel-path reset through 17 (+1.679 ns).

The grade replaces this with a distribution that is designed and placed:

* ``rst_n`` goes from its pad on one buffered net to the first stages of the synchronizers
  (``u_core_reset``, ``u_solver_reset``, ``u_pix_reset``), which stand by the north pads.
  ``u_vid_pix_reset`` stays beside the pixel logic that it resets, since ``vid_clk`` enters on
  the west and south.
* Each synchronizer's last stage is copied into each band that it resets (solver, pixel and north
  channel), clocked by that band's leaf clock. A copy is a flop with its D from the first stage
  and its asynchronous clear from ``rst_n``, so the reset is asserted at once in every band with
  the clock stopped, and the release keeps its count of clk edges: the copies add no stage, and
  the count from ``rst_n`` rising to the release of the SPI port stays as the interface
  specification gives it. The path from the first stage to each copy crosses the chip in one
  period less uncertainty, about 6.4 ns at slow.
* Each copy drives a balanced buffer tree, built before timing repair and marked don't touch for
  it.
* The test-mode bypass stands after each copy, in each band, so that scan shift through a copy
  does not reset its band. The bypass net is bounded by the 40 ns shift period, as today, and the
  hold delay that scan needs is added once where that net is shared.
* The ``rst_n`` bound is written from ``clk_period`` in the grade's constraints.

RTL changes
-----------

Each change below keeps every latency that the interface specification states. Retiming moves
logic across registers that exist. A new register is added only where no stated count runs
through it.

.. list-table:: RTL changes of the grade
   :header-rows: 1
   :widths: 22 38 40

   * - Path class
     - What the report shows
     - Change
   * - LED link
     - ``led_data`` and ``led_latch`` miss by 1.92 ns in every layout: they change four ``clk``
       cycles (26.67 ns) ahead of the rising ``led_clk``, and the board's part of the budget is
       30 ns.
     - ``led_data`` and ``led_latch`` are launched 5 ``clk`` cycles ahead of the rising
       ``led_clk`` instead of 4, 33.33 ns at 150 MHz (+4.7 ns against the 30 ns budget), and
       the link keeps core/8. The drivers then see the data change 3 cycles (20 ns) after the
       rising edge, so their hold time must be under 20 ns less the output skew, which goes to
       the customer with these figures. The other ways each change a requirement: a board part
       of at most 28 ns, or a divider of 10.
   * - Statistics RAM inputs
     - The read-modify-write from ``u_stats_ram1.dout`` to A_DIN of both statistics RAMs takes
       34 cells (5.3 to 5.6 ns), so neither RAM can take the lead its reads need.
     - Register the merged word and post the write one cycle later. A read forwards from each
       pending write at distances 1 and 2, so two updates of one word in successive cycles keep
       both, and the posted write keeps its own RAM select across the swap at VSYNC. The path is
       off in MBIST. The port schedule is written cycle by cycle in the section Zone statistics
       before the RTL, and the testbench gets cases of back-to-back updates of one zone and of a
       VSYNC with a write pending. Statistics are read after the field, so no stated count
       moves.
   * - Solver MAC
     - 19 of 27 misses are ``host_go`` fanning out to the window registers (18 cells, 5.2 ns of
       cells and 0.43 ns of wire, -0.221 ns). The rest are one adder level too many between
       ``difference`` and ``partial_high`` (-0.211 ns) and the ``phase`` decode into the products.
     - Copies of ``host_go`` near the window registers, kept through synthesis and mapped in the
       equivalence proof, and the last adder level moved from ``partial_high`` into the stage
       after it, once that stage's slack at 6.667 ns is known. SOLVE_CYCLES is a reading, and the
       solve keeps its cycle count.
   * - Register block
     - ``host_table`` to ``bus_rdata`` crosses the chip, with 1.19 ns of wire (-0.289 ns).
     - A second stage in the host read multiplexer. A read has eight dummy SCLK cycles, far longer
       than one ``clk`` cycle. No register changes when it is read (flags clear on a write of 1),
       so the stage moves no side effect, but a hardware update in the cycle of a read is now
       seen one cycle later, and the interface specification's collision table says so.
   * - Backlight
     - ``spread_ram.dout`` into the ``products`` multiplier (5 endpoints, -0.149 ns).
     - Split the multiplier across the product register. The backlight's pixel latency is kept by
       taking the cycle from the stage after it.
   * - Compensation, statistics
     - ``colour`` to ``out_code`` (-0.099 ns), ``recip_ram.dout`` to ``recip`` (-0.038 ns),
       ``u_regs.mean_mul`` to ``mean2_high`` (-0.075 ns).
     - None in RTL at first: these are within what placement and sizing gain. ``mean_mul`` is a
       register setting that changes only at VSYNC, so a local copy in ``zone_stats`` is the fall
       back.

Clock tree and placement
------------------------

Latency at slow is 1.6 to 1.9 ns at the registers and 0.8 to 1.2 ns at the macros, with 1.25 ns
of skew in the sign-off's figure. The 5% derate on that much tree costs about 0.17 ns on a path
whose clocks part early, which is a large share of a 6.667 ns cycle.

* The register tree keeps its latency, since each lead needs the registers at least the macro's
  own latency plus the lead later (about 1.8 to 2.0 ns). Its skew bound is tightened among the
  registers, and the macro pins are left out of it, since their leads are intended.
* The read flops of each 512-word macro stay at its pins. The statistics RAMs and their merge
  logic are placed as one group between rows 1 and 2.
* The register block's read multiplexer is placed at the middle of the solver band, and the
  copies of ``host_go`` beside the MAC lanes.

Area and utilization
--------------------

The outline stays: a die of 2468 um, a core of 1747.2 x 1750.14 um (3.058 mm2) and the macros
(1.046 mm2) where they are. The 1.1 freeze netlist has 0.660 mm2 of standard cells (55.8%), so
56% leaves about 6,000 um2 for the grade's netlist. The registers that the RTL changes add (the
merged statistics word and its address, the second read stage, the reset copies and the
``host_go`` copies, 90 to 190 flops at 49 to 64 um2 each with scan) need 4,500 to 12,000 um2, so
the grade must recover area elsewhere at synthesis to stay at 56%. The target is not relaxed.
If the grade's freeze netlist does not fit, the change of target goes to the customer before
the layout starts. The routed release layout holds 0.733 mm2 of standard cells (58.2% of the
core) after its repairs.

The release layout has 444 hold cells (249 delay cells and 188 buffers named by the hold repair,
and 7 delay cells that other repairs renamed), 5,503 um2 or 0.75% of the standard-cell area,
against the project's limit of 8%. Hold does not depend on the period, and a larger SRAM lead
adds hold margin at the macro inputs, so the grade's hold area is expected to stay near this.

Power
-----

Release 1.2's IR script reads 0.473% of drop on VDD at 1.25 times the MBIST power. Switching
power scales with the clock, so the grade's drop is about 0.59% on the same grid, against 2%, and
the grid stays.

Building both
-------------

The release stays built and signed off as it is: ``make signoff`` with no grade set builds the
same layout from the same inputs. The grade is selected with ``GRADE=150``:

* Its build folder is ``$(BUILD)/grade150``, so no file of the release's build is touched.
* Its sources are made in that folder from the RTL and the grade's own patches.
* Its constraints are written into that folder from the mode constraints, with every literal
  that follows the core period (``clk_period``, ``crossing_bound`` and the ``rst_n`` bound) set
  to 6.667 and each substitution count checked, so the release's constraint files, and the
  hashes that decide when the release flow starts again, do not change.
* Its layout settings and hooks (the clock-tree trim, the reset copies and their trees, the
  placement groups) stand in files of its own, which only ``GRADE=150`` reads. Every file that
  the release's flow reads stays as it is, and ``make signoff`` without a grade must give the
  release's routed DEF byte for byte.
* Its sign-off level is ``tcon150``, with a configuration of its own on the same limits. It runs
  as ``make signoff GRADE=150``, apart from the release's sign-off, so neither waits for the
  other.
* Its testbench is the release's, run with ``PERIOD_NS=6.667``. The testbench takes every time
  and setting from the core clock period that it is given, keeps ``vid_clk``, SCLK and TCK at
  their own periods, and gives each reset that the specification states in ns in ns. The checks
  that the grade's RTL changes move (the LED lead, the statistics cases) land with that RTL,
  before the grade's layout starts, and the testbench then stays unchanged through the grade's
  closure.
* Capture keeps the tester's 25 MHz, as in the release, so the grade has no at-speed test.

What the plan cannot yet show
-----------------------------

* The grade netlist's cell area, and so the freeze utilization, which synthesis at 6.667 ns gives.
* That the tree builder can hit each SRAM lead window, in particular iter_ram0's.
* That placement and sizing close the misses of less than 0.1 ns without RTL.
* The LED drivers' hold time, on which the earlier LED launch rests.
* The macros' least cycle time at 150 MHz, which their views do not give.
* That the grade's freeze netlist fits 56%.
* The BIST inputs' slack of each macro against its shift.
* Power and IR drop at 150 MHz, which this analysis did not run.
* Timing after the RTL changes, whose own new paths are not in this report.
