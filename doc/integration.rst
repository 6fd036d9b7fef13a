==================================
Wulfenite-TCON integration notes
==================================

Wulfenite-TCON is a field-sequential LCD controller with local dimming in IHP SG13G2. It takes
24-bit video on a forwarded pixel clock of up to 75 MHz, sends the panel one colour field at a
time on a forwarded copy of that clock, and drives the 16 x 8-zone LED backlight over a four-lane
serial link. A host loads its tables over SPI, and a tester runs memory BIST and scan through a
JTAG TAP. The die is 2,468 um square with 80 pads, 20 on each side, around a core of
1,747.2 x 1,750.14 um. The core runs at 120 MHz from ``clk``, and its backlight solver has two MAC
lanes, which take 13 cycles a zone.

These notes are for you if you design the board or the package, or integrate the chip. The
pins, registers and SPI frame are defined in the interface specification, and the design in the
specification. Figures taken from a layout name the run that made them. The final layout of
release 1.1 is run 26. It was laid out from run 22's netlist and floorplan with the 9.5 pF board
load on ``jtag_tdo``, and its cells moved by 5 um on the median. Figures that still come from
run 22, or from run 18 or 19, the layout of release 1.0, name that run.


Pads
====

The chip has 60 signal pads, 12 core supply pads (6 VDD, 6 VSS) and 8 I/O supply pads
(4 IOVDD, 4 IOVSS). Each pad cell has a 70 x 70 um bond pad outside it. The pad script spreads
the 20 pads of each side evenly, so the bond pads stand on a 90 um pitch. In the routed DEF of
run 26 the centre of pad n of a side lies 370 + 90 (n - 1) um from the west or south die edge
along that side, and 105 um inside the die edge.

Pads are numbered along each side in the order of the pad script: the north and south sides from
west to east, the east and west sides from south to north. N1 is therefore the westmost pad of
the north side, and E1 the southmost pad of the east side.

.. list-table:: Pad cells
   :header-rows: 1
   :widths: 24 12 14 50

   * - Cell
     - Direction
     - Drive
     - Used for
   * - ``sg13g2_IOPadIn``
     - in
     -
     - Every input
   * - ``sg13g2_IOPadOut16mA``
     - out
     - 16 mA
     - Every output except ``spi_miso`` and ``jtag_tdo``
   * - ``sg13g2_IOPadOut30mA``
     - out
     - 30 mA
     - ``spi_miso``
   * - ``sg13g2_IOPadTriOut30mA``
     - out, tri-state
     - 30 mA
     - ``jtag_tdo``
   * - ``sg13g2_IOPadVdd``, ``sg13g2_IOPadVss``
     - supply
     -
     - Core supply VDD and its ground VSS
   * - ``sg13g2_IOPadIOVdd``, ``sg13g2_IOPadIOVss``
     - supply
     -
     - I/O supply IOVDD and its ground IOVSS

Every output except ``jtag_tdo`` is driven at all times. ``jtag_tdo`` is high impedance except in
Shift-IR and Shift-DR (see Timing at the pins). The core supply is 1.2 V, and timing was
signed off from 1.08 V (slow, 125 C) to 1.32 V (fast, -40 C). The specification does not give
the I/O supply voltage. The sign-off timed the pad cells with their I/O library at 3.0 V, 3.3 V and
3.6 V for the slow, typical and fast corners.

The east side carries the panel outputs, which switch at up to 75 MHz, and has two I/O supply
pairs. The north side has no I/O supply pad. Its eight outputs switch at 15 MHz or less and draw
from the I/O ring.

.. list-table:: Supply pads
   :header-rows: 1
   :widths: 16 21 21 21 21

   * - Side
     - VDD
     - VSS
     - IOVDD
     - IOVSS
   * - North
     - N6
     - N14
     -
     -
   * - East
     - E9
     - E12
     - E3, E15
     - E6, E18
   * - South
     - S3, S15
     - S9, S20
     - S12
     - S6, S18
   * - West
     - W5, W17
     - W9, W20
     - W13
     -

The function column of the tables below holds in the functional, MBIST and TAP modes, in which
``test_mode`` is low. The last column gives the use in scan shift and capture, which replaces the
function only while ``test_mode`` is high and the TAP's SCAN instruction is loaded (see Test pin
map). "As in function" means that the pad keeps its functional connection, so an input is captured
by the flop behind it and an output shows its flop.

.. list-table:: North side, west to east
   :header-rows: 1
   :widths: 6 16 14 6 7 29 22

   * - No.
     - Pad
     - Cell
     - Dir
     - Drive
     - Function
     - Scan shift and capture
   * - N1
     - ``jtag_tck``
     - IOPadIn
     - in
     -
     - TAP clock, up to 20 MHz
     - TAP clock
   * - N2
     - ``jtag_tms``
     - IOPadIn
     - in
     -
     - TAP mode select
     - Loads SCAN before the shift
   * - N3
     - ``jtag_tdi``
     - IOPadIn
     - in
     -
     - TAP data in
     - Loads SCAN before the shift
   * - N4
     - ``jtag_trst_n``
     - IOPadIn
     - in
     -
     - TAP reset, active low
     - Keep high: a TAP reset clears ``scan_mode``
   * - N5
     - ``jtag_tdo``
     - IOPadTriOut30mA
     - out
     - 30 mA
     - TAP data out, high impedance outside Shift-IR and Shift-DR
     - TAP data out
   * - N6
     - VDD
     - IOPadVdd
     - supply
     -
     - Core supply
     -
   * - N7
     - ``test_mode``
     - IOPadIn
     - in
     -
     - Test enable. Tie low on the board.
     - High
   * - N8
     - ``rst_n``
     - IOPadIn
     - in
     -
     - Chip reset, active low, asynchronous
     - Drives every reset except the TAP's
   * - N9
     - ``clk``
     - IOPadIn
     - in
     -
     - Core clock, 120 MHz
     - Shift and capture clock
   * - N10
     - ``spi_sclk``
     - IOPadIn
     - in
     -
     - SPI clock, up to 10 MHz
     - Shift and capture clock
   * - N11
     - ``spi_cs_n``
     - IOPadIn
     - in
     -
     - SPI chip select, active low
     - As in function
   * - N12
     - ``spi_mosi``
     - IOPadIn
     - in
     -
     - SPI data in
     - As in function
   * - N13
     - ``spi_miso``
     - IOPadOut30mA
     - out
     - 30 mA
     - SPI data out, 0 outside read data
     - As in function
   * - N14
     - VSS
     - IOPadVss
     - supply
     -
     - Core ground
     -
   * - N15
     - ``led_clk``
     - IOPadOut16mA
     - out
     - 16 mA
     - LED link clock, 15 MHz, pulses only during a transfer
     - As in function
   * - N16
     - ``led_data[0]``
     - IOPadOut16mA
     - out
     - 16 mA
     - LED lane 0, zones 0 to 31
     - As in function
   * - N17
     - ``led_data[1]``
     - IOPadOut16mA
     - out
     - 16 mA
     - LED lane 1, zones 32 to 63
     - As in function
   * - N18
     - ``led_data[2]``
     - IOPadOut16mA
     - out
     - 16 mA
     - LED lane 2, zones 64 to 95
     - As in function
   * - N19
     - ``led_data[3]``
     - IOPadOut16mA
     - out
     - 16 mA
     - LED lane 3, zones 96 to 127
     - As in function
   * - N20
     - ``led_latch``
     - IOPadOut16mA
     - out
     - 16 mA
     - LED latch strobe, high for 8 ``clk`` cycles
     - As in function

.. list-table:: East side, south to north
   :header-rows: 1
   :widths: 6 16 14 6 7 29 22

   * - No.
     - Pad
     - Cell
     - Dir
     - Drive
     - Function
     - Scan shift and capture
   * - E1
     - ``pnl_clk``
     - IOPadOut16mA
     - out
     - 16 mA
     - ``vid_clk`` forwarded in phase with the panel outputs
     - Forwarded ``vid_clk``
   * - E2
     - ``pnl_data[0]``
     - IOPadOut16mA
     - out
     - 16 mA
     - Panel code, bit 0
     - Scan out, chain 0
   * - E3
     - IOVDD
     - IOPadIOVdd
     - supply
     -
     - I/O supply
     -
   * - E4
     - ``pnl_data[1]``
     - IOPadOut16mA
     - out
     - 16 mA
     - Panel code, bit 1
     - Scan out, chain 1
   * - E5
     - ``pnl_data[2]``
     - IOPadOut16mA
     - out
     - 16 mA
     - Panel code, bit 2
     - Scan out, chain 2
   * - E6
     - IOVSS
     - IOPadIOVss
     - supply
     -
     - I/O ground
     -
   * - E7
     - ``pnl_data[3]``
     - IOPadOut16mA
     - out
     - 16 mA
     - Panel code, bit 3
     - Scan out, chain 3
   * - E8
     - ``pnl_data[4]``
     - IOPadOut16mA
     - out
     - 16 mA
     - Panel code, bit 4
     - Scan out, chain 4
   * - E9
     - VDD
     - IOPadVdd
     - supply
     -
     - Core supply
     -
   * - E10
     - ``pnl_data[5]``
     - IOPadOut16mA
     - out
     - 16 mA
     - Panel code, bit 5
     - Scan out, chain 5
   * - E11
     - ``pnl_data[6]``
     - IOPadOut16mA
     - out
     - 16 mA
     - Panel code, bit 6
     - Scan out, chain 6
   * - E12
     - VSS
     - IOPadVss
     - supply
     -
     - Core ground
     -
   * - E13
     - ``pnl_data[7]``
     - IOPadOut16mA
     - out
     - 16 mA
     - Panel code, bit 7
     - Scan out, chain 7
   * - E14
     - ``pnl_field[0]``
     - IOPadOut16mA
     - out
     - 16 mA
     - Colour of the data (0 R, 1 G, 2 B), bit 0
     - As in function
   * - E15
     - IOVDD
     - IOPadIOVdd
     - supply
     -
     - I/O supply
     -
   * - E16
     - ``pnl_field[1]``
     - IOPadOut16mA
     - out
     - 16 mA
     - Colour of the data, bit 1
     - As in function
   * - E17
     - ``pnl_de``
     - IOPadOut16mA
     - out
     - 16 mA
     - Delayed data enable
     - As in function
   * - E18
     - IOVSS
     - IOPadIOVss
     - supply
     -
     - I/O ground
     -
   * - E19
     - ``pnl_hsync``
     - IOPadOut16mA
     - out
     - 16 mA
     - Delayed horizontal sync
     - As in function
   * - E20
     - ``pnl_vsync``
     - IOPadOut16mA
     - out
     - 16 mA
     - Delayed vertical sync
     - As in function

.. list-table:: South side, west to east
   :header-rows: 1
   :widths: 6 16 14 6 7 29 22

   * - No.
     - Pad
     - Cell
     - Dir
     - Drive
     - Function
     - Scan shift and capture
   * - S1
     - ``vid_data[11]``
     - IOPadIn
     - in
     -
     - G, bit 3
     - As in function
   * - S2
     - ``vid_data[12]``
     - IOPadIn
     - in
     -
     - G, bit 4
     - As in function
   * - S3
     - VDD
     - IOPadVdd
     - supply
     -
     - Core supply
     -
   * - S4
     - ``vid_data[13]``
     - IOPadIn
     - in
     -
     - G, bit 5
     - As in function
   * - S5
     - ``vid_data[14]``
     - IOPadIn
     - in
     -
     - G, bit 6
     - As in function
   * - S6
     - IOVSS
     - IOPadIOVss
     - supply
     -
     - I/O ground
     -
   * - S7
     - ``vid_data[15]``
     - IOPadIn
     - in
     -
     - G, bit 7
     - As in function
   * - S8
     - ``vid_data[16]``
     - IOPadIn
     - in
     -
     - R, bit 0
     - As in function
   * - S9
     - VSS
     - IOPadVss
     - supply
     -
     - Core ground
     -
   * - S10
     - ``vid_data[17]``
     - IOPadIn
     - in
     -
     - R, bit 1
     - As in function
   * - S11
     - ``vid_data[18]``
     - IOPadIn
     - in
     -
     - R, bit 2
     - As in function
   * - S12
     - IOVDD
     - IOPadIOVdd
     - supply
     -
     - I/O supply
     -
   * - S13
     - ``vid_data[19]``
     - IOPadIn
     - in
     -
     - R, bit 3
     - As in function
   * - S14
     - ``vid_data[20]``
     - IOPadIn
     - in
     -
     - R, bit 4
     - As in function
   * - S15
     - VDD
     - IOPadVdd
     - supply
     -
     - Core supply
     -
   * - S16
     - ``vid_data[21]``
     - IOPadIn
     - in
     -
     - R, bit 5
     - As in function
   * - S17
     - ``vid_data[22]``
     - IOPadIn
     - in
     -
     - R, bit 6
     - As in function
   * - S18
     - IOVSS
     - IOPadIOVss
     - supply
     -
     - I/O ground
     -
   * - S19
     - ``vid_data[23]``
     - IOPadIn
     - in
     -
     - R, bit 7
     - As in function
   * - S20
     - VSS
     - IOPadVss
     - supply
     -
     - Core ground
     -

.. list-table:: West side, south to north
   :header-rows: 1
   :widths: 6 16 14 6 7 29 22

   * - No.
     - Pad
     - Cell
     - Dir
     - Drive
     - Function
     - Scan shift and capture
   * - W1
     - ``vid_clk``
     - IOPadIn
     - in
     -
     - Forwarded pixel clock, up to 75 MHz
     - Shift and capture clock
   * - W2
     - ``vid_de``
     - IOPadIn
     - in
     -
     - Data enable, active high
     - Scan enable
   * - W3
     - ``vid_hsync``
     - IOPadIn
     - in
     -
     - Horizontal sync, active high
     - As in function
   * - W4
     - ``vid_vsync``
     - IOPadIn
     - in
     -
     - Vertical sync, active high, rising edge starts a field
     - As in function
   * - W5
     - VDD
     - IOPadVdd
     - supply
     -
     - Core supply
     -
   * - W6
     - ``vid_data[0]``
     - IOPadIn
     - in
     -
     - B, bit 0
     - Scan in, chain 0
   * - W7
     - ``vid_data[1]``
     - IOPadIn
     - in
     -
     - B, bit 1
     - Scan in, chain 1
   * - W8
     - ``vid_data[2]``
     - IOPadIn
     - in
     -
     - B, bit 2
     - Scan in, chain 2
   * - W9
     - VSS
     - IOPadVss
     - supply
     -
     - Core ground
     -
   * - W10
     - ``vid_data[3]``
     - IOPadIn
     - in
     -
     - B, bit 3
     - Scan in, chain 3
   * - W11
     - ``vid_data[4]``
     - IOPadIn
     - in
     -
     - B, bit 4
     - Scan in, chain 4
   * - W12
     - ``vid_data[5]``
     - IOPadIn
     - in
     -
     - B, bit 5
     - Scan in, chain 5
   * - W13
     - IOVDD
     - IOPadIOVdd
     - supply
     -
     - I/O supply
     -
   * - W14
     - ``vid_data[6]``
     - IOPadIn
     - in
     -
     - B, bit 6
     - Scan in, chain 6
   * - W15
     - ``vid_data[7]``
     - IOPadIn
     - in
     -
     - B, bit 7
     - Scan in, chain 7
   * - W16
     - ``vid_data[8]``
     - IOPadIn
     - in
     -
     - G, bit 0
     - As in function
   * - W17
     - VDD
     - IOPadVdd
     - supply
     -
     - Core supply
     -
   * - W18
     - ``vid_data[9]``
     - IOPadIn
     - in
     -
     - G, bit 1
     - As in function
   * - W19
     - ``vid_data[10]``
     - IOPadIn
     - in
     -
     - G, bit 2
     - As in function
   * - W20
     - VSS
     - IOPadVss
     - supply
     -
     - Core ground
     -


Timing at the pins
==================

Each interface is timed against its own clock at the pins. An input budget is the time after the
clock edge at the pin that the board may take to bring the data, and an output budget is the time
before the capturing edge that the board keeps for itself (trace skew and the receiver's setup).
The chip owns the rest of the period. Every output was timed with a board load of 10 pF, except
``jtag_tdo`` with 9.5 pF (see JTAG below), and every input was timed with a 1.0 ns transition at the pin. The minimum budgets are 0 ns throughout, so an
input must not change before the clock edge at the pin, and the receiver of an output must not
need hold time beyond the margin in the last column. The sign-off checked these budgets in every
mode at the three corners, with 0.25 ns of setup and 0.05 ns of hold uncertainty and 5% OCV.

.. list-table:: Budgets at the pins in the functional, MBIST and TAP modes
   :header-rows: 1
   :widths: 17 22 15 17 29

   * - Interface
     - Pins
     - Clock and edge
     - Board's part (max)
     - Worst slack at the pins, setup (slow) / hold (fast), run 26
   * - Video in
     - ``vid_data``, ``vid_de``, ``vid_hsync``, ``vid_vsync``
     - ``vid_clk`` rising, 13.333 ns
     - 5.3 ns after the edge
     - 4.286 ns / 0.299 ns
   * - Panel out
     - ``pnl_data``, ``pnl_field``, ``pnl_de``, ``pnl_hsync``, ``pnl_vsync``
     - ``pnl_clk`` rising, 13.333 ns
     - 6.7 ns before the edge
     - 1.758 ns / 0.943 ns
   * - LED link
     - ``led_data``, ``led_latch``
     - ``led_clk`` rising, 66.664 ns
     - 30 ns before the edge
     - 4.135 ns (fast) / 27.926 ns (slow)
   * - SPI in
     - ``spi_cs_n``, ``spi_mosi``
     - ``spi_sclk`` falling, 100 ns
     - 45 ns after the edge
     - 1.437 ns (``spi_cs_n``, recovery) / 50.199 ns (``spi_mosi``)
   * - SPI out
     - ``spi_miso``
     - ``spi_sclk`` rising, 100 ns
     - 45 ns before the edge
     - 48.795 ns / 1.829 ns
   * - JTAG in
     - ``jtag_tms``, ``jtag_tdi``, ``jtag_trst_n``
     - ``jtag_tck`` falling, 50 ns
     - 20 ns after the edge
     - 3.274 ns (``jtag_tms``) / 0.518 ns (``jtag_trst_n``, removal)
   * - JTAG out
     - ``jtag_tdo``
     - ``jtag_tck`` falling, 50 ns
     - 20 ns before the edge
     - 23.034 ns / 2.095 ns

The slacks come from the sign-off's timing of run 26 at the slow (setup) and fast (hold) corners
in the functional mode. Where a corner is named in the cell, that corner was the worse one. The
MBIST and TAP modes give the same port slacks. The sign-off's report gives the worst path of each
endpoint only, and at every endpoint of ``jtag_tms`` and ``jtag_tdi`` another path is the worse
for hold, so their hold is met but has no figure of its own.

**Video.** The video source launches its data on the rising edge of ``vid_clk``. Data must be valid
at the pins within 5.3 ns of that edge and must not change before it. The chip uses only the
field's colour component of each pixel. The video timing limits (least zone width, line period,
blanking and field period of 18,432 ``clk`` cycles) are given in the specification, section Video
timing limits.

**Panel.** ``pnl_clk`` is ``vid_clk`` forwarded through the chip in phase with the panel output
registers, so the panel data and ``pnl_clk`` leave together. In run 26 the panel RAM stands at the
east end of the upper pixel row with the panel FIFO beside it, and the 13 panel output registers
are fixed at the core's east edge level with their pads. Their outputs leave within 0.181 ns of
each other at the slow corner and 0.069 ns at the fast corner, counted as each output's delay from
the ``vid_clk`` pin less that of ``pnl_clk`` (``make -f flow/flow.mk panel-path`` on run 26). The
budgets leave the board 6.7 ns of the 13.333 ns period for trace skew and the panel's setup, and
0 ns for its hold. Route ``pnl_clk`` and the 13 panel outputs as one group, because the margin for
the panel's hold was 0.943 ns at the fast corner in run 26. The panel timing signals follow the
input by 28 ``vid_clk`` cycles from the input register to the panel output register. While the
pixel path is in reset the panel outputs other than ``pnl_clk`` are held low.

**LED link.** ``led_clk`` is ``clk`` divided by 8 (15 MHz) and comes from a flop. During a transfer
it is high for four ``clk`` cycles and low for four, with exactly 512 rising edges, and between
transfers it stays low. ``led_data`` and ``led_latch`` change with the falling edge of ``led_clk``,
half a period (33.3 ns) before the drivers sample them on the rising edge. The budget gives the
board 30 ns of that half period for skew and the drivers' setup. The drivers see about half a
period of hold. ``led_latch`` is high for 8 ``clk`` cycles and the drivers take it on its own
rising edge.

**SPI.** The port is a mode 0 slave at up to 10 MHz. The chip samples ``spi_mosi`` on the rising
SCLK edge, and the host changes it on the falling edge. The host drives ``spi_cs_n`` like its data.
It falls at least half an SCLK period before the first rising edge and rises at least half a
period after the last one, both at the host's falling-edge time. In the functional, MBIST and TAP
modes the 45 ns budget of both inputs therefore counts from the falling SCLK edge, which leaves
5 ns to the rising edge for the pad, the wire and the receive logic. To fit in those 5 ns, every
``spi_sclk`` register and the logic that feeds only them is fenced in the north channel next to
the SPI pads (see the specification, section Floorplan and clocking). Hold and removal have about
50 ns of slack, because the inputs change half a period after the rising edge that samples them.

.. list-table:: SPI input slack in the functional mode (run 26)
   :header-rows: 1
   :widths: 40 30 30

   * - Check
     - Slow corner
     - Fast corner
   * - ``spi_mosi`` setup
     - 1.490 ns
     - 3.007 ns
   * - ``spi_cs_n`` recovery
     - 1.437 ns
     - 2.970 ns
   * - ``spi_mosi`` hold
     - 50.562 ns
     - 50.199 ns
   * - ``spi_cs_n`` removal
     - 52.441 ns
     - 51.360 ns

``spi_miso`` changes on the rising SCLK edge at which the host samples the bit before, so the host
samples each bit a full SCLK period after it changed. At the fast corner of run 26 ``spi_miso``
changed no earlier than 1.829 ns after the rising SCLK edge at the pins. A read has eight dummy
SCLK cycles after the 16-bit address (rising edges 25 to 32), and the chip launches bit b of data
word w on rising edge 32 + 32w + (31 - b). ``spi_miso`` is always driven and is 0 when it carries
no read data, so give the chip a MISO line of its own. Keep ``spi_cs_n`` high for at least one
SCLK period (100 ns) between frames.

**JTAG.** TCK runs at up to 20 MHz. The chip samples ``jtag_tms`` and ``jtag_tdi`` on the rising
TCK edge, and the host changes them on the falling edge, within 20 ns of it. That leaves the chip
5 ns, of which run 26 kept 3.274 ns on ``jtag_tms`` and 3.562 ns on ``jtag_tdi`` at the slow
corner. The release of ``jtag_trst_n`` is timed against the same 5 ns and kept 3.922 ns of
recovery slack at the TAP's flops.

``jtag_tdo`` leaves through the tri-state pad ``sg13g2_IOPadTriOut30mA`` and, as IEEE 1149.1
requires, is driven only in Shift-IR and Shift-DR. The pad is enabled on the first falling TCK
edge in a shift state, together with the first bit, released to high impedance on the first
falling edge after the TAP has left it, and kept at high impedance while ``jtag_trst_n`` is low. The interface
specification, section JTAG TAP, gives the state of TDO in each TAP state. If your board reads TDO
outside shifting, it needs a pull resistor on that line.

Keep the board load on ``jtag_tdo`` to 9.5 pF at most. The kit characterises its tri-state pads
for up to 10 pF at the pad, and the pad's own pin takes 0.32 to 0.35 pF of that, depending on the
corner. At 9.5 pF the sign-off found 9.85 pF on the pad at the slow corner, within its tables.

``jtag_tdo`` changes on the falling TCK edge and is sampled by the host on the next falling edge,
a full TCK period later. The 20 ns output budget counts against that edge, and run 26 kept
23.034 ns of setup slack on it at the slow corner. The chip must therefore be the last device of
the board's JTAG chain, with its TDO going straight to the host. A device after the chip would
sample TDO on the next rising TCK edge, as IEEE 1149.1 has it in a chain, and at 20 MHz that edge
comes 25 ns earlier. Against it and the same 20 ns budget the setup slack at the slow corner is
23.034 - 25.000 = -1.966 ns.

.. list-table:: TDO delay at the slow corner (run 26)
   :header-rows: 1
   :widths: 70 30

   * - Part
     - Delay
   * - TCK input pad (``sg13g2_IOPadIn``)
     - 1.295 ns
   * - TCK clock tree to the TDO flop
     - 0.499 ns
   * - TDO flop, clock to output
     - 0.435 ns
   * - Tri-state pad into the 9.5 pF board load
     - 4.487 ns
   * - TDO valid at the pin after the falling TCK edge at the pin
     - 6.716 ns

The delays come from ``scripts/tdo_path.tcl``, an OpenSTA run on run 26's routed netlist with the
sign-off's slow parasitics and the functional constraints, which gives the same 23.034 ns of slack
as the sign-off. The enable path reaches the pin 0.017 ns earlier than the data. At 20 MHz the
trace and the setup of a following device must therefore fit in 20 - 1.966 = 18.0 ns of the TCK
low phase. Otherwise run TCK slower. A low phase of at least 27.0 ns gives them the full 20 ns,
which is 18.5 MHz with an even duty cycle. Most of the delay is the pad driving 9.5 pF, and most of
the rest is the TCK input pad and clock tree. At 10 pF, in run 22, the pad took 4.546 ns and
the slack against the next rising edge was -1.991 ns.

**Reset and test mode.** ``rst_n`` is asserted asynchronously and released through a synchronizer
in each clock domain. Its path into the synchronizers is bounded by one ``clk`` period (8.333 ns)
in the functional modes. ``test_mode`` is a static input, which you tie low on the board.

In scan shift and capture the tester clocks ``clk``, ``vid_clk`` and ``spi_sclk`` at 40 ns, and every
port in its test-mode use has 16 ns of board budget each way, against the clock of its interface.
There ``spi_mosi`` and ``spi_cs_n`` count from the rising SCLK edge like every other input, and
the hold slack of ``spi_mosi`` was 0.562 ns at the slow corner and 0.199 ns at the fast corner in
run 26. JTAG keeps its 20 ns budgets in every mode.


Power-up, reset and table loading
=================================

After ``rst_n`` the SRAMs hold random data, and CONTROL.PIX_RESET and CONTROL.SOLVER_RESET are 1,
which keeps the pixel path and the solver in reset. You load the tables over SPI while both are
held, and then clear both bits. Treat every table as undefined after any ``rst_n``, because
``rst_n`` can fall in the middle of a host write.

.. list-table:: Start-up sequence
   :header-rows: 1
   :widths: 6 50 44

   * - Step
     - Action
     - Least time
   * - 1
     - Power up. Tie ``test_mode`` low. Hold ``rst_n`` low with ``clk`` running. The pixel
       clock may be stopped.
     - ``rst_n`` low for 1 us (four cycles of ``clk`` and of a pixel clock down to 4 MHz)
   * - 2
     - Release ``rst_n``. The LED link sends one frame of zeros and latches it at once, which
       blanks the LED drivers' power-up state after one transfer (4,096 ``clk`` cycles, 34.1 us).
     - 1 us from ``rst_n`` rising to the first falling edge of ``spi_cs_n``
   * - 3
     - Write the registers whose reset values do not suit your video (ZONE_SIZE, MEAN_MUL,
       TARGET_MIX, DEFAULT_BL, LATCH_LINE, VSYNC_TIMEOUT).
     - 100 ns of ``spi_cs_n`` high between frames. Two frames take at least 5.6 us.
   * - 4
     - Load the degamma, coef, spread, recip and panel tables with write frames (command 0x02),
       one burst a table. Load only the entries that your video and zone size use.
     - See the table below, about 14 ms in all at 10 MHz
   * - 5
     - Write 0 to CONTROL. The pixel path discards video up to the next rising edge of VSYNC,
       which starts field R of frame 0.
     -
   * - 6
     - The LEDs first light at the latch strobe of field R of frame 1, the fourth accepted VSYNC
       after step 5.
     - Three field periods after the first accepted VSYNC, 16.7 ms at 180 fields/s

A write frame takes 24 SCLK cycles for its command and address and 32 for each data word, which
is 2.4 us and 3.2 us at 10 MHz. The times below are for one burst a table at 10 MHz, with the
reset zone size of 40 x 60 pixels.

.. list-table:: Table loading at 10 MHz
   :header-rows: 1
   :widths: 14 36 18 16

   * - Table
     - Entries loaded
     - Data words
     - Time
   * - degamma
     - 256 of 48 bits
     - 512
     - 1.64 ms
   * - coef
     - 896 (7 for each of the 128 zones)
     - 1,792
     - 5.74 ms
   * - spread
     - 40 horizontal at 0, 60 vertical at 256, two bursts
     - 200
     - 0.65 ms
   * - recip
     - 512, even addresses only, odd ones passed over in the burst
     - 1,024
     - 3.28 ms
   * - panel
     - 368 (pidx 0 to 367)
     - 736
     - 2.36 ms

The LEDs stay dark until then because each colour is shown one frame after its statistics were
collected. Field R of frame 0 collects the statistics of R, field G asks the solver for R once
those statistics are written, and the LED link sends the R intensities at the start of field R
of frame 1. Until a colour has a solution the LED link sends zeros for it, and the panel data is
compensated with DEFAULT_BL. Each field needs at least 8 ZONE_H lines and a field period of at
least 18,432 ``clk`` cycles, or its colour is not solved and keeps waiting. G and B first light
in fields G and B of frame 1.

If no VSYNC is accepted for VSYNC_TIMEOUT x 1024 ``clk`` cycles (8.53 ms at the reset value), the
chip blanks the LEDs and sets FLAGS.VIDEO_TIMEOUT. The watchdog is armed by the first accepted VSYNC
after ``rst_n``.

The TAP is not reset by ``rst_n``. With ``test_mode`` low, ``rst_n`` clears the TAP's MBIST start and
``scan_mode`` outputs, so a TAP that powers up in a random state cannot disturb the application.


Power and IR drop
=================

Power was simulated at the typical corner (1.20 V, 25 C) with the activity of two testbench
runs. MBIST, with March C- on all 11 macros at once, is the heavier workload, so the sign-off's
power and IR checks run on it.

.. list-table:: Power at the typical corner (run 27)
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - MBIST
     - Functional
     - Source
   * - Total power
     - 74.93 mW
     - 45.02 mW
     - sign-off power check
   * - Macros
     - 37.12 mW
     - 2.74 mW
     - sign-off power check
   * - Clock network
     - 7.83 mW
     - 9.01 mW
     - sign-off power check
   * - Pad cells
     - 10.70 mW
     - 9.82 mW
     - sign-off power check
   * - Window
     - 49.2 us, from the start of March C- to the status poll that sees DONE
     - 3.17 ms, from the end of table loading to the last field
     - testbench runs ``mbist`` and ``workload``

The functional workload runs the testbench's reduced frames (16 active lines of 640 pixels in 20
lines of 800 clocks), in which the solver and the LED link work in every short field. At 640 x 480
and 180 fields/s they are idle for most of each field.

The static IR drop is limited to 2% of the supply at 1.25 times the power of the heavier workload,
which is 1.6% at the simulated power.

.. list-table:: Static IR drop (run 27)
   :header-rows: 1
   :widths: 30 20 20 30

   * - Workload and rail
     - Drop
     - Share of 1.20 V
     - Source
   * - MBIST, VDD
     - 4.84 mV
     - 0.403%
     - sign-off ir check
   * - MBIST, VSS
     - 3.43 mV
     - 0.286%
     - sign-off ir check
   * - MBIST at 1.25 times its power, VDD
     - 6.05 mV
     - 0.504% (limit 2%)
     - IR script
   * - Functional, VDD
     - 3.03 mV
     - 0.253%
     - sign-off ir check
   * - Functional, VSS
     - 2.15 mV
     - 0.179%
     - sign-off ir check

The core grid is fed from the 12 core supply pads through a core ring and a grid on TopMetal1 and
TopMetal2.


Test pin map
============

The chip has three kinds of test access, all entered through the TAP: MBIST, scan and IDCODE.
There is no boundary-scan register, so the chip cannot take part in a board interconnect test
(no SAMPLE/PRELOAD or EXTEST).

.. list-table:: Modes
   :header-rows: 1
   :widths: 12 12 14 16 46

   * - Mode
     - ``test_mode``
     - ``scan_mode``
     - Scan enable (``vid_de``)
     - Use
   * - func
     - 0
     - 0
     - 0
     - Normal operation
   * - mbist
     - 0
     - 0
     - 0
     - March C- at 120 MHz on all 11 macros, started through the TAP
   * - tap
     - 0
     - 0
     - 0
     - TAP access while the core runs
   * - shift
     - 1
     - 1
     - 1
     - Scan shift at 25 MHz
   * - capture
     - 1
     - 1
     - free
     - Stuck-at capture at the tester clock

Scan is active only while ``test_mode`` (N7) is high and the TAP's ``scan_mode`` register is set, so
a floating ``test_mode`` alone changes nothing. While scan is active ``vid_de`` (W2) is the scan
enable, chain k runs from ``vid_data[k]`` to ``pnl_data[k]``, every clock gate is open, and ``rst_n``
drives every reset except the TAP's through the reset bypass of each synchronizer. Every flop
outside the TAP is a scan flop, and a lockup latch (``sg13g2_dllrq_1``) sits at each change of
clock domain in a chain. The latch is clocked by the domain before it and holds its data while
that clock is high. From release 1.2 the spare flops of the layout are links of the chains too,
placed in chain order by their position like every other flop. Their data and reset come from tie
cells, so in capture an unused spare flop loads 0, and test patterns must expect that.

Scan chains
-----------

The table is written by ``scripts/chain_table.py`` from the chain report of the layout flow
(``scan_chains.rpt``) and the routed netlist, which the script traces from each scan-out pad back
to its scan-in pad. Rerun it on the final layout with ``--run`` naming that run and ``--into`` this
file. The layout of run 47 has 5,647 scan flops and 17 lockup latches, with chains of 704 to 708
flops. 84 of the flops are spare cells (named ``spare_``).

.. chain table begin
.. Written by scripts/chain_table.py from the chain report and routed netlist of run 47.

.. list-table:: Scan chains (run 47)
   :header-rows: 1
   :widths: 7 14 14 8 8 28 25

   * - Chain
     - Scan in
     - Scan out
     - Length
     - Spare flops
     - Clock domains in chain order (flops)
     - Lockup latches
   * - 0
     - ``vid_data[0]`` (W6)
     - ``pnl_data[0]`` (E2)
     - 705
     - 25
     - vid_clk (3), clk (474), vid_clk (228)
     - ``scan_lockup_0_0`` (vid_clk to clk), ``scan_lockup_0_1`` (clk to vid_clk)
   * - 1
     - ``vid_data[1]`` (W7)
     - ``pnl_data[1]`` (E4)
     - 706
     - 1
     - vid_clk (1), clk (617), vid_clk (88)
     - ``scan_lockup_1_0`` (vid_clk to clk), ``scan_lockup_1_1`` (clk to vid_clk)
   * - 2
     - ``vid_data[2]`` (W8)
     - ``pnl_data[2]`` (E5)
     - 706
     - 16
     - vid_clk (1), clk (703), vid_clk (2)
     - ``scan_lockup_2_0`` (vid_clk to clk), ``scan_lockup_2_1`` (clk to vid_clk)
   * - 3
     - ``vid_data[3]`` (W10)
     - ``pnl_data[3]`` (E7)
     - 708
     - 4
     - vid_clk (1), clk (647), vid_clk (60)
     - ``scan_lockup_3_0`` (vid_clk to clk), ``scan_lockup_3_1`` (clk to vid_clk)
   * - 4
     - ``vid_data[4]`` (W11)
     - ``pnl_data[4]`` (E8)
     - 704
     - 0
     - vid_clk (1), clk (699), vid_clk (4)
     - ``scan_lockup_4_0`` (vid_clk to clk), ``scan_lockup_4_1`` (clk to vid_clk)
   * - 5
     - ``vid_data[5]`` (W12)
     - ``pnl_data[5]`` (E10)
     - 706
     - 16
     - vid_clk (1), clk (700), vid_clk (5)
     - ``scan_lockup_5_0`` (vid_clk to clk), ``scan_lockup_5_1`` (clk to vid_clk)
   * - 6
     - ``vid_data[6]`` (W14)
     - ``pnl_data[6]`` (E11)
     - 706
     - 15
     - vid_clk (1), clk (700), vid_clk (5)
     - ``scan_lockup_6_0`` (vid_clk to clk), ``scan_lockup_6_1`` (clk to vid_clk)
   * - 7
     - ``vid_data[7]`` (W15)
     - ``pnl_data[7]`` (E13)
     - 706
     - 7
     - vid_clk (1), clk (552), spi_sclk (140), vid_clk (13)
     - ``scan_lockup_7_0`` (vid_clk to clk), ``scan_lockup_7_1`` (clk to spi_sclk), ``scan_lockup_7_2`` (spi_sclk to vid_clk)

.. chain table end

Entering scan
-------------

Drive ``test_mode`` high before the TAP's Update-IR, because SCAN sets ``scan_mode`` only while
``test_mode`` is high. Loading any other instruction, or a TAP reset by ``jtag_trst_n`` or by five
TCK edges with TMS high, clears ``scan_mode``. The instruction register is 4 bits and shifts least
significant bit first. The chip samples TMS and TDI on the rising TCK edge.

.. list-table:: TAP sequence that sets ``scan_mode``
   :header-rows: 1
   :widths: 14 12 16 58

   * - TCK cycles
     - TMS
     - TDI
     - State reached
   * - 1
     - 0
     - 0
     - Run-Test/Idle, after a TAP reset
   * - 2
     - 1, 1
     - 0
     - Select-DR-Scan, Select-IR-Scan
   * - 2
     - 0, 0
     - 0
     - Capture-IR (loads 0001), Shift-IR
   * - 4
     - 0, 0, 0, 1
     - 0, 1, 0, 1
     - SCAN (1010) shifted in, Exit1-IR
   * - 1
     - 1
     - 0
     - Update-IR: ``scan_mode`` is set on the falling TCK edge
   * - 1
     - 0
     - 0
     - Run-Test/Idle

During Shift-IR, TDO shifts out the captured 0001, least significant bit first. ``scan_mode`` then
holds while TCK stops. ``rst_n`` does not reset the TAP, so you can pulse it with SCAN loaded.

Shift and capture
-----------------

In shift the tester drives ``clk``, ``vid_clk`` and ``spi_sclk`` with one waveform at 25 MHz, so
the chains cross between the three domains through their lockup latches.

.. list-table:: Shift cycle, 40 ns
   :header-rows: 1
   :widths: 24 76

   * - Time from the rising edge
     - Pins
   * - 0 ns
     - ``clk``, ``vid_clk`` and ``spi_sclk`` rise together, and every chain shifts one place.
   * - 0 to 16 ns
     - Change ``vid_data[7:0]`` to the next scan-in bits. Keep ``vid_de`` high and ``test_mode``
       high.
   * - 20 ns
     - The three clocks fall.
   * - 24 to 40 ns
     - ``pnl_data[7:0]`` carry the bits shifted out at 0 ns. Strobe them in this window.

The constraints give the tester 16 ns after the rising edge to bring the scan inputs and scan
enable, and 16 ns before the next rising edge to strobe the scan outputs. A chain of L flops
shows its first scan-in bit at its scan-out pad after L rising edges, so each load and unload
takes 695 cycles (27.8 us) with the chains of run 26.

For capture, set ``vid_de`` low, pulse the clocks one domain at a time, as the specification sets
so that the crossings between domains keep their functional bounds, and raise ``vid_de`` again for
the next shift. ``rst_n`` is free in capture, so patterns can test the reset paths.
The capture constraints time ``vid_de`` and ``rst_n`` into every scan-enable and reset pin at the
40 ns period.

MBIST through the TAP
---------------------

One controller runs March C- on all 11 macros at once at 120 MHz, with ``test_mode`` low and
``clk`` running. Start it and read its result through the TAP as follows:

#. Reset the TAP (``jtag_trst_n`` low for one TCK period, or five TCK edges with TMS high) and go
   to Run-Test/Idle.
#. Load MBIST_CTRL (IR 1000). Shift in 2 bits with START (bit 0) at 1 and STOP_REQ (bit 1) at 0,
   and go to Update-DR. The run starts on the falling TCK edge in Update-DR.
#. Load MBIST_STATUS (IR 1001) and read its 27 bits until DONE (bit 0) is 1. A clean run takes
   about 45 us.
#. Read the fail fields. Then reload every table and clear CONTROL.PIX_RESET and
   CONTROL.SOLVER_RESET, which the end of the run sets again.

During the run the pixel path and the solver are held in reset, video is discarded, the panel
outputs are held low, the LED link sends one blank frame latched at once, and table accesses over
SPI are dropped (reads return 0). Register access over SPI keeps working.

.. list-table:: TAP instructions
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
     - [0] START, [1] STOP_REQ. Update-DR with START = 1 starts a run, and STOP_REQ = 1 stops it at
       the next element boundary.
   * - 1001
     - MBIST_STATUS
     - 27
     - Result, see below
   * - 1010
     - SCAN
     - 1
     - Bypass bit. Update-IR sets ``scan_mode`` if ``test_mode`` is high.
   * - 1111
     - BYPASS
     - 1
     - Bypass bit. Codes not listed act as BYPASS.

.. list-table:: MBIST_STATUS
   :header-rows: 1
   :widths: 12 18 70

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

.. list-table:: Macro index
   :header-rows: 1
   :widths: 10 26 34 30

   * - Index
     - Instance
     - Macro
     - Words x bits
   * - 0
     - ``u_degamma_ram``
     - RM_IHPSG13_1P_256x48_c2_bm_bist
     - 256 x 48
   * - 1, 2
     - ``u_stats_ram0``, ``u_stats_ram1``
     - RM_IHPSG13_1P_512x32_c2_bm_bist
     - 512 x 32
   * - 3, 4
     - ``u_coef_ram0``, ``u_coef_ram1``
     - RM_IHPSG13_1P_512x64_c2_bm_bist
     - 512 x 64
   * - 5, 6
     - ``u_iter_ram0``, ``u_iter_ram1``
     - RM_IHPSG13_1P_512x16_c2_bm_bist
     - 512 x 16
   * - 7
     - ``u_field_ram``
     - RM_IHPSG13_1P_512x16_c2_bm_bist
     - 512 x 16
   * - 8
     - ``u_spread_ram``
     - RM_IHPSG13_1P_512x64_c2_bm_bist
     - 512 x 64
   * - 9
     - ``u_recip_ram``
     - RM_IHPSG13_1P_512x32_c2_bm_bist
     - 512 x 32
   * - 10
     - ``u_panel_ram``
     - RM_IHPSG13_1P_512x64_c2_bm_bist
     - 512 x 64

FAIL, FAIL_ADDR, FAIL_MACRO and ANY_FAIL read 0 while DONE is 0. DONE and the fail fields hold
until the next start and stay stable while the TAP captures them. ``jtag_trst_n`` low during a run
stops it at the next element boundary, a TAP reset through TMS leaves it running, and ``rst_n``
aborts it and clears the status. In the simulation of run 27's routed netlist (the layout of run 26)
a clean run read DONE at the first poll 46.7 us after START, with FAIL at 0, and a stuck cell placed
in each macro in turn set that macro's FAIL bit and address. The same runs found ``jtag_tdo`` at
high impedance in every TAP state outside Shift-IR and Shift-DR and driven in both (see the run
record "Runs 27 to 30: release 1.1 signed off"). On the routed netlist of release 1.3 (run 47)
the same 14 runs passed, with DONE again 46.7 us after START, and all 8 scan chains shifted
through (run record "Run 47: release 1.3, one layout from the mended RTL").


Hand-off views
==============

The chip's GDS is ``tcon_chip.gds`` in the views, the same file as
``tcon/results/ihp-sg13g2/tcon/base/6_final.gds`` of the build folder.

``make views`` writes the views of the chip into ``tcon/views`` of the build folder (``build/``
unless ``BUILD`` names another) after the GDS, and ``make signoff`` runs it too. To turn a
copied layout into views without rebuilding it, run ``make -f flow/flow.mk views BUILD=FOLDER``
with the layout in ``FOLDER/tcon``. Each corner is written in a session of its own with only
that corner's libraries loaded, and the slow corner's session also writes the abstract, the
netlist and the constraints. None of the views is committed.

.. list-table:: Views
   :header-rows: 1
   :widths: 18 17 47 18

   * - View
     - Make target
     - File in ``tcon/views``
     - Last written from
   * - GDS with seal ring and fill
     - ``views``
     - ``tcon_chip.gds``
     - run 47
   * - LEF abstract
     - ``views``
     - ``tcon_chip.lef``
     - run 47
   * - Liberty, slow and fast
     - ``views``
     - ``tcon_chip_slow_1p08V_125C.lib``, ``tcon_chip_fast_1p32V_m40C.lib``
     - run 47
   * - Netlist
     - ``views``
     - ``tcon_chip.v``
     - run 47
   * - SPEF, three corners
     - ``views``
     - ``tcon_chip_slow_1p08V_125C.spef``, ``tcon_chip_typ_1p20V_25C.spef``,
       ``tcon_chip_fast_1p32V_m40C.spef``
     - run 47
   * - SDC, five modes
     - ``views``
     - ``tcon_chip_func.sdc``, ``tcon_chip_mbist.sdc``, ``tcon_chip_tap.sdc``,
       ``tcon_chip_shift.sdc``, ``tcon_chip_capture.sdc``
     - run 47

Each SDC holds one mode's constraints written out flat for the routed chip, with propagated
clocks, so it needs none of the project's constraint files. The parasitics are extracted with the
platform's extraction rules for the typical corner, and with every capacitance of them 12% higher
for slow and 12% lower for fast, which are the sign-off's maximum and minimum RC corners. The via
resistances are taken from the technology LEF. The timing views come from the functional
constraints, and the LEF abstract blocks every layer in use over the die.

The views were last written by ``make views`` of run 47 from a clean checkout, in 13 files, and
their GDS is byte for byte the layout that run 47 signed off. The timing
of the views against the sign-off was compared once, on run 16's layout: with its own slow SPEF
and functional SDC it gave +0.79 ns of setup and +0.41 ns of hold slack at the slow corner,
against +0.797 ns and +0.399 ns in the sign-off. The extraction of the views found 2.4% more capacitance on the signal
nets than the sign-off's extraction there (433.4 pF against 423.3 pF at the typical corner), and it also covers the 60 short nets from each bond pad to its pad cell, which
the sign-off's leaves out.


Known limits
============

* The release status is given in the README, section Status.
* The gate-level MBIST and scan simulations run without delays. Scan capture and the hold margins
  of the lockup latches are held by the sign-off's shift and capture modes, not simulated.
* At 20 MHz ``jtag_tdo`` meets its budget only against the next falling TCK edge, so the chip must
  be the last device of a JTAG chain, or TCK must be slowed for a device after it (see Timing at
  the pins).
* ``jtag_tdo`` may drive at most 9.5 pF of board load, against 10 pF on every other output,
  because the kit characterises its tri-state pads for 10 pF at the pad, their own 0.35 pF
  included (see Timing at the pins).
* The Liberty views leave out path exceptions with ``-through`` or ``-to``, so they can be tighter
  than the chip.
* The specification gives no I/O supply voltage, no order or ramp for the supplies, and no duty
  cycle or jitter for the input clocks beyond the 0.25 ns of setup uncertainty that the sign-off
  allows.
* Power is given at the typical corner only. The I/O supply's share is not given apart from the
  pad cells' figure, and the functional figure comes from the testbench's reduced frames.
