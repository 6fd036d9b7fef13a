======================================
Wulfenite-TCON interface specification
======================================

Wulfenite-TCON sits between a video source and a field-sequential LCD panel. It takes 24-bit
RGB video on a forwarded pixel clock, sends the panel one colour field at a time on a forwarded
copy of that clock, and sends the LED drivers of the 16 x 8-zone backlight their intensities on
a four-lane serial link. A host configures it and loads its tables over SPI, and a tester runs
memory BIST and selects scan through a JTAG TAP. This document gives all that you can see at the
pins and in the registers. The design behind it is described in the specification.


Ports
=====

The chip has 60 signal pads. Inputs use ``sg13g2_IOPadIn`` (In in the table), outputs
``sg13g2_IOPadOut16mA`` (Out16) except ``spi_miso``, which uses ``sg13g2_IOPadOut30mA`` (Out30),
and ``jtag_tdo``, which uses the tri-state ``sg13g2_IOPadTriOut30mA`` (Tri30). Every output except
``jtag_tdo`` is driven at all times.

.. list-table:: Ports
   :header-rows: 1
   :widths: 14 5 5 9 7 5 30 25

   * - Port
     - Dir
     - Width
     - Clock
     - Pad
     - Side
     - Function
     - Test-mode use
   * - ``clk``
     - in
     - 1
     -
     - In
     - N
     - Core clock, 120 MHz
     - Shift and capture clock
   * - ``rst_n``
     - in
     - 1
     - async
     - In
     - N
     - Chip reset, active low
     - Drives every reset except the TAP's
   * - ``test_mode``
     - in
     - 1
     - static
     - In
     - N
     - Test enable. Tie low on the board.
     - High in shift and capture
   * - ``vid_clk``
     - in
     - 1
     -
     - In
     - W
     - Forwarded pixel clock, up to 75 MHz
     - Shift and capture clock
   * - ``vid_data[10:0]``
     - in
     - 11
     - vid_clk
     - In
     - W
     - B in [7:0], G in [10:8]
     - [7:0] are the scan inputs of chains 0 to 7
   * - ``vid_data[23:11]``
     - in
     - 13
     - vid_clk
     - In
     - S
     - G in [15:11], R in [23:16]
     -
   * - ``vid_de``
     - in
     - 1
     - vid_clk
     - In
     - W
     - Data enable, active high
     - Scan enable
   * - ``vid_hsync``
     - in
     - 1
     - vid_clk
     - In
     - W
     - Horizontal sync, active high, passed to the panel
     -
   * - ``vid_vsync``
     - in
     - 1
     - vid_clk
     - In
     - W
     - Vertical sync, active high. The rising edge starts a field.
     -
   * - ``pnl_clk``
     - out
     - 1
     -
     - Out16
     - E
     - ``vid_clk`` forwarded in phase with the panel output registers
     -
   * - ``pnl_data``
     - out
     - 8
     - pnl_clk
     - Out16
     - E
     - Panel code of the field's colour, 0 while ``pnl_de`` is low
     - Scan outputs of chains 0 to 7
   * - ``pnl_field``
     - out
     - 2
     - pnl_clk
     - Out16
     - E
     - Colour of the data: 0 R, 1 G, 2 B
     -
   * - ``pnl_de``, ``pnl_hsync``, ``pnl_vsync``
     - out
     - 1 each
     - pnl_clk
     - Out16
     - E
     - Delayed copies of the input timing
     -
   * - ``led_clk``
     - out
     - 1
     - clk / 8
     - Out16
     - N
     - LED link clock from a flop, rate in section Core clock counts. Pulses only during a transfer.
     -
   * - ``led_data``
     - out
     - 4
     - led_clk
     - Out16
     - N
     - Four serial lanes, MSB first
     -
   * - ``led_latch``
     - out
     - 1
     - led_clk
     - Out16
     - N
     - Latch strobe, high for 8 ``clk`` cycles
     -
   * - ``spi_sclk``
     - in
     - 1
     -
     - In
     - N
     - SPI clock, up to 10 MHz
     - Shift and capture clock
   * - ``spi_cs_n``
     - in
     - 1
     - async
     - In
     - N
     - SPI chip select, active low
     -
   * - ``spi_mosi``
     - in
     - 1
     - spi_sclk
     - In
     - N
     - SPI data in
     -
   * - ``spi_miso``
     - out
     - 1
     - spi_sclk
     - Out30
     - N
     - SPI data out, 0 outside read data
     -
   * - ``jtag_tck``
     - in
     - 1
     -
     - In
     - N
     - TAP clock, up to 20 MHz
     - TAP access in every mode
   * - ``jtag_tms``, ``jtag_tdi``
     - in
     - 1 each
     - jtag_tck
     - In
     - N
     - TAP mode select and data in
     - Load SCAN, run MBIST
   * - ``jtag_trst_n``
     - in
     - 1
     - async
     - In
     - N
     - TAP reset, active low
     -
   * - ``jtag_tdo``
     - out
     - 1
     - jtag_tck
     - Tri30
     - N
     - TAP data out, changes on the falling TCK edge, high impedance outside Shift-IR and Shift-DR, board load at most 9.5 pF
     -

Because ``spi_miso`` is always driven, the chip needs a MISO line of its own on the SPI bus. In scan, a test-mode use
replaces the function of a pad only while scan_active (``test_mode`` high and the TAP's SCAN
instruction loaded) is set.

.. list-table:: Port timing
   :header-rows: 1
   :widths: 20 28 16 18 18

   * - Interface
     - Ports
     - Reference clock
     - Input delay (max)
     - Output delay (max)
   * - Video in
     - ``vid_data``, ``vid_de``, ``vid_hsync``, ``vid_vsync``
     - vid_clk
     - 5.3 ns
     -
   * - Panel out
     - ``pnl_data``, ``pnl_field``, ``pnl_de``, ``pnl_hsync``, ``pnl_vsync``
     - pnl_clk
     -
     - 6.7 ns
   * - LED link
     - ``led_data``, ``led_latch``
     - led_clk
     -
     - 30 ns
   * - SPI
     - ``spi_cs_n``, ``spi_mosi``, ``spi_miso``
     - spi_sclk, falling edge for the inputs and rising edge for ``spi_miso``
     - 45 ns
     - 45 ns
   * - JTAG
     - ``jtag_tms``, ``jtag_tdi``, ``jtag_tdo``
     - jtag_tck
     - 20 ns
     - 20 ns
   * - Scan (shift, capture)
     - every port in its test-mode use
     - 40 ns test clock
     - 16 ns
     - 16 ns

Every output may drive a board load of up to 10 pF, except ``jtag_tdo``, which may drive up to
9.5 pF. The kit characterises its tri-state pads for at most 10 pF at the pad, and the pad's own
pin takes 0.35 pF of that, so 9.5 pF leaves 0.15 pF to spare.


Video and panel
===============

The video source sends one pixel a ``vid_clk`` cycle while ``vid_de`` is high, and sends each
frame three times, once for each colour field, in the order R, G, B. The chip uses only the
field's colour component of each pixel. A field starts at the rising edge of ``vid_vsync``. The
reset grid is 640 x 480 pixels (16 zones of 40 pixels by 8 zones of 60 lines). The least zone
width, line period, blanking and field period are given in the specification, section Video
timing limits.

The panel receives the same lines with ``pnl_de``, ``pnl_hsync`` and ``pnl_vsync`` delayed by 28
``vid_clk`` cycles from the input register to the panel output register. From pad to pad the
delay is the input register plus these 28 cycles. Each line starts after the panel
FIFO has been prefilled and is then read every ``vid_clk`` cycle, so ``pnl_de`` has no gaps
within a line. If the FIFO runs empty within a line, FLAGS.PANEL_UNDERFLOW is set. Pixels beyond
the zone grid get code 0. While the pixel path is in reset the panel outputs other than
``pnl_clk`` are held low. Until the first rising edge of VSYNC after a pixel-path reset,
``pnl_de`` and ``pnl_data`` stay low, and ``pnl_hsync`` and ``pnl_vsync`` follow the input.


LED link
========

During a transfer ``led_clk`` is high for four ``clk`` cycles and low for four, with exactly
512 rising edges, one for each bit. Between transfers it stays low, so the drivers' shift
registers hold the frame until the latch. ``led_data`` changes together with the falling edge of
``led_clk`` and is sampled by the drivers on its rising edge. ``led_latch`` rises in the same
phase, at the earliest with the falling edge of the last pulse, stays high for 8 ``clk`` cycles,
and is taken by the drivers on its own rising edge. Between transfers ``led_data`` is 0. The
frame, lane order and latch position are given in the specification, section LED link.


SPI
===

The SPI port is a mode 0 slave. SCLK idles low, the chip samples ``spi_mosi`` on rising SCLK
edges, and the host changes it on falling edges. The host drives ``spi_cs_n`` like its data: it
falls at least half an SCLK period before the first rising edge and rises at least half a period
after the last one. Both inputs are valid within 45 ns of the falling edge. A frame lasts while ``spi_cs_n`` is low and
holds a command byte, a 16-bit word address and 32-bit data words, each MSB first. The address
increments after each data word and wraps from 0xFFFF to 0x0000, so a single frame can load a
whole table. Keep ``spi_cs_n`` high for at least one SCLK period (100 ns) between frames.

.. list-table:: Commands
   :header-rows: 1
   :widths: 15 85

   * - Command
     - Action
   * - 0x02
     - Write. Each completed data word is written to the address. An incomplete last word is
       dropped.
   * - 0x03
     - Read. Eight dummy SCLK cycles follow the address, then the data words.
   * - other
     - The rest of the frame is ignored.

``spi_miso`` changes on the rising SCLK edge at which the host samples the bit before, so the
host samples each bit a full SCLK period after it changed. Number the rising SCLK edges of a
frame from 1:

.. list-table:: SPI frame edges
   :header-rows: 1
   :widths: 30 70

   * - Rising edges
     - Content
   * - 1 to 8
     - command on ``spi_mosi``
   * - 9 to 24
     - address on ``spi_mosi``
   * - 25 to 56, then each further 32
     - write: data words on ``spi_mosi``
   * - 25 to 32
     - read: dummy cycles
   * - 32 + 32w + (31 - b)
     - read: the chip launches bit b of word w on ``spi_miso``
   * - 33 + 32w + (31 - b)
     - read: the host samples bit b of word w

``spi_miso`` is 0 whenever it carries no read data. The chip fetches word w of a read at rising
edge 24 + 32w, which for w > 0 is the edge that launches bit 7 of the word before. Each fetch
therefore has eight SCLK periods (800 ns at 10 MHz) to cross into ``clk`` and wait for its table
before bit 31 of its word is launched. A word whose access has not finished by then reads as 0.
A word shows the register or table as it was at its fetch. A burst read fetches one word beyond
the last one that the host clocks out, which has no effect because no read changes a register.

Allow at least 1 us from ``rst_n`` rising to the first falling edge of ``spi_cs_n``. A frame that
``rst_n`` interrupts is ignored to its end, including the part after ``rst_n`` rises, and the
next frame is decoded normally.


JTAG TAP
========

The TAP follows IEEE 1149.1 with a 4-bit instruction register. It has no boundary-scan register,
so SAMPLE/PRELOAD and EXTEST are not provided. The chip samples
``jtag_tms`` and ``jtag_tdi`` on the rising TCK edge and changes ``jtag_tdo`` on the falling edge.
The host samples ``jtag_tdo`` on the next falling edge, a full TCK period later, so the chip must
be the last device of the board's chain. The 20 ns output budget counts against that edge.

As IEEE 1149.1 requires, ``jtag_tdo`` is driven only while data is shifted. The TAP changes state
on the rising TCK edge, and on the next falling edge the pad is enabled if the state is Shift-IR or
Shift-DR and released to high impedance otherwise. ``jtag_tdo`` is therefore driven from the first
falling edge in a shift state until the first falling edge after the TAP has left it. In every other state,
including Test-Logic-Reset, Run-Test/Idle, Pause-IR and Pause-DR, and while ``jtag_trst_n`` is low,
``jtag_tdo`` is high impedance. A board that reads TDO outside shifting needs its own pull
resistor.

.. list-table:: TDO by TAP state
   :header-rows: 1
   :widths: 40 60

   * - TAP state during the TCK low phase
     - ``jtag_tdo``
   * - Shift-IR
     - driven, bit 0 of the instruction shift register
   * - Shift-DR
     - driven, bit 0 of the selected data register
   * - every other state, and ``jtag_trst_n`` low
     - high impedance

The TAP is reset by ``jtag_trst_n`` low or by five TCK edges with TMS high, not by ``rst_n``.
The reset loads IDCODE and clears ``scan_mode``. Capture-IR loads 0001. As IEEE 1149.1 requires,
the instruction and ``scan_mode`` are updated on the falling TCK edge in Test-Logic-Reset or
Update-IR, and the MBIST START and STOP_REQ requests on the falling edge in Update-DR, so TCK may
stop low in an update state.

.. list-table:: Instructions
   :header-rows: 1
   :widths: 10 18 12 60

   * - IR
     - Name
     - DR bits
     - Data register
   * - 0001
     - IDCODE
     - 32
     - 0x1057C0DB. Reset value of the IR.
   * - 1000
     - MBIST_CTRL
     - 2
     - [0] START, [1] STOP_REQ. Update-DR with START = 1 starts a run. A START during a run
       is ignored. STOP_REQ = 1 asks a running March to stop at the next element boundary.
   * - 1001
     - MBIST_STATUS
     - 27
     - see below
   * - 1010
     - SCAN
     - 1
     - Bypass bit. Update-IR with SCAN sets ``scan_mode`` if ``test_mode`` is high. Loading any
       other instruction, or a TAP reset, clears it.
   * - 1111
     - BYPASS
     - 1
     - Bypass bit. Codes not listed act as BYPASS.

.. list-table:: MBIST_STATUS
   :header-rows: 1
   :widths: 15 20 65

   * - Bits
     - Field
     - Meaning
   * - [0]
     - DONE
     - The last run has ended, completed or stopped
   * - [1]
     - RUNNING
     - A run is in progress
   * - [12:2]
     - FAIL
     - One bit a macro, bit 2 + index
   * - [21:13]
     - FAIL_ADDR
     - Address of the first failure
   * - [25:22]
     - FAIL_MACRO
     - Index of the macro of the first failure
   * - [26]
     - ANY_FAIL
     - Any macro failed

The macro index is 0 degamma, 1 stats0, 2 stats1, 3 coef0, 4 coef1, 5 iter0, 6 iter1, 7 field,
8 spread, 9 recip, 10 panel. FAIL, FAIL_ADDR, FAIL_MACRO and ANY_FAIL read 0 while DONE is 0.
DONE and the fail fields hold until the next start, and stay stable while the TAP captures
them. ``rst_n`` aborts a run and clears the status. While ``test_mode`` is low, ``rst_n`` also
clears the TAP's MBIST start and ``scan_mode`` outputs, so a TAP that powers up in a random
state cannot start MBIST in the application.

To run MBIST, load MBIST_CTRL, shift in START = 1 and pass Update-DR, then load MBIST_STATUS and
poll until DONE is 1. Reload every table and clear CONTROL.PIX_RESET and CONTROL.SOLVER_RESET
afterwards.


Registers
=========

Registers are 32 bits wide at SPI word addresses. Bits that the table does not list read 0 and
ignore writes, and so do addresses below 0x1000 that it does not list. ``rst_n`` sets the
registers to their reset values. The pixel-path and solver resets leave the registers alone.

.. list-table:: Register map
   :header-rows: 1
   :widths: 9 15 8 13 55

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x0000
     - ID
     - RO
     - 0x54434F4E
     - "TCON"
   * - 0x0001
     - CONFIG
     - RO
     - 0x00000002
     - [3:0] MAC_LANES
   * - 0x0002
     - CONTROL
     - RW
     - 0x00000003
     - [0] PIX_RESET, [1] SOLVER_RESET, [2] FIELD_RESYNC (write 1, reads 0)
   * - 0x0003
     - STATUS
     - RO
     - live
     - [1:0] FIELD_ID, [2] FRAME_PARITY, [3] SOLVER_BUSY, [4] MBIST_ACTIVE,
       [7:5] FIELD_VALID, [13:8] STATS_VALID
   * - 0x0004
     - FLAGS
     - RW1C
     - 0x00000000
     - [0] OVERRUN, [1] SHORT_LINE, [2] LONG_LINE, [3] SHORT_FIELD, [4] LONG_FIELD,
       [5] EARLY_VSYNC, [6] VIDEO_TIMEOUT, [7] PANEL_UNDERFLOW
   * - 0x0005
     - ZONE_SIZE
     - RW
     - 0x003C0028
     - [6:0] ZONE_W, [22:16] ZONE_H
   * - 0x0006
     - MEAN_MUL
     - RW
     - 6991
     - [15:0]
   * - 0x0007
     - TARGET_MIX
     - RW
     - 0
     - [7:0]
   * - 0x0008
     - DEFAULT_BL
     - RW
     - 0xFFFF
     - [15:0]
   * - 0x0009
     - LATCH_LINE
     - RW
     - 0
     - [9:0]
   * - 0x000A
     - VSYNC_TIMEOUT
     - RW
     - 1000
     - [15:0]
   * - 0x000B
     - SOLVE_CYCLES
     - RO
     - 0
     - [15:0]

.. list-table:: Register fields
   :header-rows: 1
   :widths: 26 74

   * - Field
     - Meaning
   * - CONTROL.PIX_RESET
     - Holds the pixel path in reset while 1. Set again at the end of each MBIST run.
   * - CONTROL.SOLVER_RESET
     - Holds the solver in reset while 1. Set again at the end of each MBIST run.
   * - CONTROL.FIELD_RESYNC
     - Writing 1 makes the next accepted VSYNC start field R.
   * - STATUS.FIELD_ID, FRAME_PARITY
     - Colour (0 R, 1 G, 2 B) and frame parity of the current field. They read 0 from a
       pixel-path reset (``rst_n``, PIX_RESET or an MBIST run) until the first accepted VSYNC.
   * - STATUS.SOLVER_BUSY
     - A solve is in progress
   * - STATUS.MBIST_ACTIVE
     - An MBIST run is in progress and table access is blocked
   * - STATUS.FIELD_VALID
     - Bit 5 + c is set while colour c has a solved LED solution
   * - STATUS.STATS_VALID
     - Bit 8 + 3 ram + c is set while region c of stats RAM ram holds complete statistics
   * - FLAGS.OVERRUN
     - A solve request came while the solver was busy and was dropped
   * - FLAGS.SHORT_LINE, LONG_LINE
     - A DE run was shorter or longer than 16 ZONE_W pixels
   * - FLAGS.SHORT_FIELD, LONG_FIELD
     - A field had fewer or more than 8 ZONE_H lines before the next accepted VSYNC
   * - FLAGS.EARLY_VSYNC
     - A VSYNC was ignored because it came within the EARLY_VSYNC window (see Core clock
       counts) after the last accepted one
   * - FLAGS.VIDEO_TIMEOUT
     - No VSYNC was accepted for VSYNC_TIMEOUT x 1024 ``clk`` cycles, and the LEDs were blanked
   * - FLAGS.PANEL_UNDERFLOW
     - The panel FIFO ran empty within a line
   * - ZONE_SIZE.ZONE_W, ZONE_H
     - Zone width in pixels and height in lines, taken at the next accepted VSYNC. Keep
       ZONE_W x ZONE_H at 4095 or less and ZONE_W at or above the least value in the
       specification, section Video timing limits.
   * - MEAN_MUL
     - round(2^24 / (ZONE_W x ZONE_H)). The reset value suits 40 x 60.
   * - TARGET_MIX
     - Share of the gap between zone maximum and mean that the target gives up, in 1/256
   * - DEFAULT_BL
     - Backlight used by the compensation for a colour with no valid LED solution
   * - LATCH_LINE
     - Panel line of the field at whose start the LED latch strobe is sent. Keep it below the
       number of lines in a field, or the field's intensities are never latched.
   * - VSYNC_TIMEOUT
     - Video time-out in units of 1024 ``clk`` cycles. A value of 0 acts as 1.
   * - SOLVE_CYCLES
     - ``clk`` cycles of the last completed solve, from its first statistics read to its last
       field-RAM write, both included. Saturates at 65,535.
   * - CONFIG.MAC_LANES
     - Number of MAC lanes of the solver

A flag stays set until you write 1 to it. The arithmetic that uses MEAN_MUL, TARGET_MIX and
DEFAULT_BL is given in the specification, section Number formats and arithmetic.

Core clock counts
-----------------

Some times of the chip are counted in cycles of ``clk``, so they follow the core clock. The table
gives each such count that you can see at the pins or in the registers, with its time at the
120 MHz (8.333 ns) of this release and at 150 MHz (6.667 ns). The 150 MHz column is for a speed
grade that is planned and not built. Its figures take the RTL of this release unchanged, so each
count is the same in both columns and only its time changes.

.. list-table:: Host-visible counts in core clock cycles
   :header-rows: 1
   :widths: 28 14 16 16 26

   * - Behaviour
     - ``clk`` cycles
     - 120 MHz
     - 150 MHz
     - What you program
   * - Video time-out, from the accepted VSYNC to the blank request (FLAGS.VIDEO_TIMEOUT one
       cycle later)
     - VSYNC_TIMEOUT x 1,024 + 4
     - 8.533 us a unit
     - 6.827 us a unit
     - VSYNC_TIMEOUT, see below
   * - Video time-out at the reset value (VSYNC_TIMEOUT = 1000)
     - 1,024,004
     - 8.533 ms
     - 6.827 ms
     - 1000 at 120 MHz, 1250 at 150 MHz for the same 8.533 ms
   * - Longest video time-out (VSYNC_TIMEOUT = 65,535)
     - 67,107,844
     - 559.2 ms
     - 447.4 ms
     -
   * - EARLY_VSYNC window. A VSYNC that reaches ``clk`` sooner than this after the last accepted
       one is ignored and sets EARLY_VSYNC.
     - 18,432
     - 153.6 us
     - 122.9 us
     - Nothing, the window is fixed
   * - Least line period, vertical blanking and horizontal blanking, with the counts of the
       specification, section Video timing limits
     - as given there
     - 708.3 ns, 733.3 ns and 16.7 ns
     - 566.7 ns, 586.7 ns and 13.3 ns
     - Nothing. Your video source meets them.
   * - LED bit period, ``led_clk`` at ``clk`` / 8
     - 8
     - 66.67 ns (15 MHz)
     - 53.33 ns (18.75 MHz)
     - Nothing, the divider is fixed
   * - ``led_data`` and ``led_latch`` change ahead of the rising ``led_clk``
     - 4
     - 33.33 ns
     - 26.67 ns
     - Nothing, see below
   * - LED frame, 512 bits on each lane
     - 4,096
     - 34.13 us
     - 27.31 us
     -
   * - Blank transfer, from the rise of its request to the rise of ``led_latch``
     - 4,098 to 4,105
     - 34.15 to 34.21 us
     - 27.32 to 27.37 us
     -
   * - Field transfer, from the rise of ``vid_vsync`` at the pin, with ``vid_de`` low, to the
       first rise of ``led_clk``
     - at most 24, after at most 3 ``vid_clk`` cycles
     - 200.0 ns and 3 ``vid_clk`` cycles
     - 160.0 ns and 3 ``vid_clk`` cycles
     -
   * - ``led_latch`` high
     - 8
     - 66.67 ns
     - 53.33 ns
     -
   * - SOLVE_CYCLES at full scale
     - 65,535
     - 546.1 us
     - 436.9 us
     - Nothing. Multiply a reading by the clock period of the grade.
   * - ``rst_n`` rising to the release of the SPI port
     - at most 6
     - 50.0 ns
     - 40.0 ns
     - Nothing. The wait given in section SPI covers both.

**VSYNC_TIMEOUT.** Choose a time-out t that is longer than your longest field period, and write
VSYNC_TIMEOUT = ceil(t x f / 1024) for a core clock of f. At 180 fields/s a field lasts 5.556 ms,
which is 651.0 units at 120 MHz and 813.8 units at 150 MHz. The reset value is meant for 120 MHz,
where it suits video of 117.2 fields/s or more. At 150 MHz it still outlasts a field at 180
fields/s, but it fires during video slower than 146.5 fields/s, so write the 150 MHz value of the
table there. VSYNC_TIMEOUT is the only register whose setting depends on the core clock. The others
count pixels, lines or values.

**LED link.** The link has no divider setting, so its bit rate follows the core clock. At 150 MHz
the lead of ``led_data`` and ``led_latch`` ahead of the rising ``led_clk`` is shorter than the
board's part of the LED budget in the Port timing table, so that budget holds at 120 MHz only
with this RTL. The plan of the grade (specification, section 150 MHz grade) launches the data
and latch one cycle earlier, which keeps core/8 and the 30 ns, and asks the LED drivers for a
hold time under 20 ns.


Table windows
=============

Each table entry takes two word addresses: the even one holds bits [31:0] and the odd one bits
[63:32]. Address = base + 2 x entry + half.

.. list-table:: Table windows
   :header-rows: 1
   :widths: 12 12 14 10 8 44

   * - Base
     - Last
     - Table
     - Entries
     - Bits
     - Memory
   * - 0x1000
     - 0x11FF
     - degamma
     - 256
     - 48
     - ``u_degamma_ram``
   * - 0x2000
     - 0x27FF
     - coef
     - 1024
     - 64
     - entry e < 512 in ``u_coef_ram0[e]``, else ``u_coef_ram1[e - 512]``
   * - 0x3000
     - 0x33FF
     - spread
     - 512
     - 64
     - ``u_spread_ram``
   * - 0x4000
     - 0x43FF
     - recip
     - 512
     - 32
     - ``u_recip_ram``
   * - 0x5000
     - 0x53FF
     - panel
     - 512
     - 64
     - ``u_panel_ram``

A write to the even address of a 64-bit or 48-bit table is held in a staging register, and the
write to the odd address then writes the whole entry {odd word, staged word}. The wide tables
share one staging register, which keeps the last even word written to any of them, including
a word written past the end of a table or during an MBIST run, so write the even address of an
entry just before its odd address. A burst that starts at an even address does this by itself.
The recip table is 32 bits wide and is written by its even address alone. Its odd addresses read
0 and ignore writes. A read at either address reads the whole entry from the RAM and returns the
addressed half, with 0 in the bits above the table's width, so an odd degamma address returns
bits [47:32] in bits [15:0]. Entries past the end of a table, and every
address from 0x6000 up, read 0 and ignore writes.

The layout of each table's entries is given in the specification, sections Number formats and
arithmetic and Memories. Load only the entries that your video and zone size use.


Collisions
==========

The table below gives the outcome wherever two requests can meet on one address or resource.
Where the order is free, the table says so, and a testbench must accept either outcome.

.. list-table:: Collisions
   :header-rows: 1
   :widths: 28 72

   * - Requests that meet
     - Outcome
   * - Host access to degamma, spread, recip or panel against the pixel pipeline
     - The pipeline goes first. The host access takes the first cycle in which the pipeline
       does not use that RAM, which comes within 8 ``clk`` cycles at a pixel clock of 75 MHz or
       less. A write lands in that cycle: pixels before it use the old entry and pixels after
       it the new one. Which pixel is the first to see the new entry is free. To keep a field
       free of mixed entries, write while PIX_RESET is set or between fields.
   * - Host access to coef against a solve
     - The host goes first and the solver stalls for that cycle. A write during a solve affects
       only the words that the solver reads after it, so the colour being solved may use old
       and new coefficients. Write coefficients while STATUS.SOLVER_BUSY is 0 or SOLVER_RESET
       is set.
   * - Field RAM: ``backlight``, ``led_link`` and the solver
     - ``backlight`` goes first, then ``led_link``, then the solver. A request that loses waits
       and is not dropped. In the field schedule the solver writes region c-1 while the
       others read region c, so no entry is read and written in the same field.
   * - Stats RAM: ``zone_stats`` and the solver
     - ``zone_stats`` goes first and the solver's read waits. The solver reads region c-1 while
       ``zone_stats`` writes region c, and the row accumulators at 384 to 415 belong to
       ``zone_stats`` alone.
   * - SPI frame against ``rst_n``
     - A frame during ``rst_n`` low is ignored. A frame that ``rst_n`` cuts is ignored from that
       point to its end, even after ``rst_n`` rises. Words written before ``rst_n`` fell reached
       their registers, which ``rst_n`` then resets, and the tables, which you reload after
       ``rst_n``. ``spi_miso`` stays 0.
   * - SPI frame ended by ``spi_cs_n`` rising
     - Completed write words stand, including one completed on the last SCLK edge, and an
       incomplete one is dropped. A read just ends.
   * - MBIST start against video
     - The pixel path and the solver are reset for the run. Video is discarded,
       the panel outputs are held low, the valid bits clear, and the LED link drops any transfer
       and sends one frame of zeros, latched at once. After the run PIX_RESET and SOLVER_RESET are 1, so video stays
       discarded until you reload the tables and clear them.
   * - MBIST against host access
     - During a run table writes are dropped and table reads return 0. The rest of
       the SPI frame completes normally, and register accesses work. A table access still
       waiting for its RAM when the run starts is dropped, and a read then returns 0. The run
       overwrites every table anyway.
   * - End of MBIST against a host write of CONTROL
     - The end of the run sets PIX_RESET and SOLVER_RESET and wins over a write in the same
       cycle. A write during the run is accepted, but the end of the run sets both bits again.
   * - ``rst_n`` or ``jtag_trst_n`` during MBIST
     - ``rst_n`` aborts the run and clears its status. ``jtag_trst_n`` asks it to stop at the
       next element boundary, after which DONE is 1 and RUNNING 0. A TAP reset through TMS
       leaves the run going.
   * - Flag event against a write of 1 to that flag
     - The event wins and the flag stays set.
   * - ZONE_SIZE written during a field
     - The field in progress keeps its sizes. The new sizes take effect at the next accepted
       VSYNC.
   * - MEAN_MUL, TARGET_MIX, DEFAULT_BL, LATCH_LINE or VSYNC_TIMEOUT written during a field
     - The value takes effect in the cycle after the SPI word completes. Which zone, solve,
       pixel or count first uses it is free. Write them between fields to avoid mixed results.
   * - FIELD_RESYNC written
     - The field in progress ends normally and the next accepted VSYNC starts field R. Writing
       it again before that VSYNC changes nothing. The frame parity toggles at that VSYNC, and
       the solve request there follows the usual rule, so statistics collected before the resynchronization can still be solved.
   * - PIX_RESET written 1 during video
     - The pixel path resets at once. The line in flight is lost, the panel outputs go low, and
       STATS_VALID and FIELD_VALID clear and stay clear while the bit is set. The solver and the
       LED link run on. A solve in progress completes, and it sets its FIELD_VALID bit only if
       the pixel path has left reset by then. The LEDs are blanked (next row).
   * - LEDs when PIX_RESET rises
     - Each rise of PIX_RESET, by a write of 1 while the bit is 0 or by the end of an MBIST run
       that finds it 0, requests the blank transfer that MBIST start and the video time-out
       send, one clk cycle after the bit changes: the LED link drops any transfer in progress,
       unlatched, and sends one frame of zeros, latched at once (see Core clock counts). Writing
       1 while the bit is set sends nothing. The LEDs stay dark until the first field transfer
       after the pixel path restarts is latched. If you clear the bit and video restarts before
       the blank is latched, that field transfer replaces the blank. The video time-out is not
       reset by PIX_RESET and keeps counting from the last accepted VSYNC.
   * - PIX_RESET written 0
     - ``vid_in`` discards input until the next rising edge of VSYNC, which starts field R with
       frame parity 0.
   * - SOLVER_RESET written 1 during a solve
     - The solve stops with its region partly written, and FIELD_VALID clears for all colours.
       The field in progress keeps the backlight it took at its start. From the next field the
       LED link sends zeros and the compensation uses DEFAULT_BL until each colour is solved
       again. A request while the solver is in reset is lost and sets no flag.
   * - STATUS or SOLVE_CYCLES read while they change
     - The word shows the value at the point at which the chip reads it (see SPI).
   * - MBIST_STATUS captured during a run
     - The status is held stable while the TAP captures it.
