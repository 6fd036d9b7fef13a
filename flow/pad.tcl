# Pad ring

set block [ord::get_db_block]

# Connect pad supplies
add_global_connection -net VDD -pin_pattern {^vdd$} -power
add_global_connection -net VSS -pin_pattern {^vss$} -ground
add_global_connection -net IOVDD -pin_pattern {^iovdd$} -power
add_global_connection -net IOVSS -pin_pattern {^iovss$} -ground

# Find the pad cell on a chip port
proc pad_of_port { port } {
  set bterm [[ord::get_db_block] findBTerm $port]
  if { $bterm == "NULL" } {
    utl::error FLW 101 "Port $port not found"
  }
  foreach iterm [[$bterm getNet] getITerms] {
    set inst [$iterm getInst]
    if { [string match sg13g2_IOPad* [[$inst getMaster] getName]] } {
      return [$inst getName]
    }
  }
  utl::error FLW 102 "No pad cell on port $port"
}

# Find a supply pad by its instance prefix
proc pad_of_supply { prefix } {
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if { [string match sg13g2_IOPad* [[$inst getMaster] getName]]
         && ([string equal $name $prefix] || [string match "$prefix.*" $name]) } {
      return $name
    }
  }
  utl::error FLW 103 "No supply pad $prefix"
}

# Turn a side's list of ports and supplies into pad instances
proc side_pads { entries } {
  set pads {}
  foreach entry $entries {
    if { [string match u_pad_* $entry] } {
      lappend pads [pad_of_supply $entry]
    } else {
      lappend pads [pad_of_port $entry]
    }
  }
  return $pads
}

# Order the sides
# North runs west to east, east and west run south to north, south runs west to east.
# Supply pads stand every three to five pads, and each side carries exactly 20 pads.
set north {
  jtag_tck jtag_tms jtag_tdi jtag_trst_n jtag_tdo u_pad_vdd_n0
  test_mode rst_n clk spi_sclk spi_cs_n spi_mosi spi_miso u_pad_vss_n0
  led_clk led_data[0] led_data[1] led_data[2] led_data[3] led_latch
}
set east {
  pnl_clk pnl_data[0] u_pad_iovdd_e0 pnl_data[1] pnl_data[2] u_pad_iovss_e0
  pnl_data[3] pnl_data[4] u_pad_vdd_e0 pnl_data[5] pnl_data[6] u_pad_vss_e0
  pnl_data[7] pnl_field[0] u_pad_iovdd_e1 pnl_field[1] pnl_de u_pad_iovss_e1
  pnl_hsync pnl_vsync
}
set south {
  vid_data[11] vid_data[12] u_pad_vdd_s0 vid_data[13] vid_data[14] u_pad_iovss_s0
  vid_data[15] vid_data[16] u_pad_vss_s0 vid_data[17] vid_data[18] u_pad_iovdd_s0
  vid_data[19] vid_data[20] u_pad_vdd_s1 vid_data[21] vid_data[22] u_pad_iovss_s1
  vid_data[23] u_pad_vss_s1
}
set west {
  vid_clk vid_de vid_hsync vid_vsync u_pad_vdd_w0 vid_data[0] vid_data[1]
  vid_data[2] u_pad_vss_w0 vid_data[3] vid_data[4] vid_data[5] u_pad_iovdd_w0
  vid_data[6] vid_data[7] vid_data[8] u_pad_vdd_w1 vid_data[9] vid_data[10]
  u_pad_vss_w1
}

# Check that every pad has a place
set listed 0
foreach side {north east south west} {
  incr listed [llength [set $side]]
}
set pad_cells {}
foreach inst [$block getInsts] {
  if { [string match sg13g2_IOPad* [[$inst getMaster] getName]] } {
    lappend pad_cells [$inst getName]
  }
}
if { $listed != [llength $pad_cells] } {
  utl::error FLW 104 "Pad lists name $listed pads, the netlist has [llength $pad_cells]"
}

# Build the pad rows
# Bond pads sit outside the pad cells, inside the seal-ring offset.
set io_offset [expr { $::env(IO_BONDPAD_SIZE) + $::env(IO_SEALRING_OFFSET) }]
make_fake_io_site -name IOLibSite -width 1 -height $::env(IO_LENGTH)
make_fake_io_site -name IOLibCSite -width $::env(IO_LENGTH) -height $::env(IO_LENGTH)
make_io_sites -horizontal_site IOLibSite -vertical_site IOLibSite -corner_site IOLibCSite \
  -offset $io_offset

# Place the pads, spread evenly along each side
place_pads -mode uniform -row IO_NORTH [side_pads $north]
place_pads -mode uniform -row IO_EAST [side_pads $east]
place_pads -mode uniform -row IO_SOUTH [side_pads $south]
place_pads -mode uniform -row IO_WEST [side_pads $west]

# Fill the corners and gaps
# The fillers also keep the supply pads from abutting their neighbours.
place_corners sg13g2_Corner
set io_fillers {sg13g2_Filler10000 sg13g2_Filler4000 sg13g2_Filler2000 sg13g2_Filler1000
  sg13g2_Filler400 sg13g2_Filler200}
foreach row {IO_NORTH IO_EAST IO_SOUTH IO_WEST} {
  place_io_fill -row $row {*}$io_fillers
}
connect_by_abutment

# Add the bond pads
place_bondpad -bond $::env(IO_BONDPAD_NAME) $pad_cells \
  -offset [list 5.0 [expr { -1.0 * $::env(IO_BONDPAD_SIZE) }]]

remove_io_rows
