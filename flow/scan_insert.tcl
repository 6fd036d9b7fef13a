# Scan flop insertion

set block [ord::get_db_block]
set db [ord::get_db]

# Scan twins of the plain flops
set twins {
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
  sg13g2_dfrbp_1 sg13g2_sdfrbp_1
  sg13g2_dfrbp_2 sg13g2_sdfrbp_2
}

# Find the scan enable that the RTL names
set scan_enable {}
foreach net [$block getNets] {
  set name [$net getName]
  if { $name == "scan_en" || [string match *.scan_en $name] } {
    lappend scan_enable $net
  }
}

# Take the output of the RTL's own scan enable cell where synthesis renamed its net
if { [llength $scan_enable] == 0 } {
  foreach inst [$block getInsts] {
    if { [string match *.u_scan_en [$inst getName]] } {
      foreach iterm [$inst getITerms] {
        if { [$iterm isOutputSignal] && [$iterm getNet] != "NULL" } {
          lappend scan_enable [$iterm getNet]
        }
      }
    }
  }
}
if { [llength $scan_enable] != 1 } {
  utl::error FLW 301 "Expected one scan_en net, found [llength $scan_enable]"
}
set scan_enable [lindex $scan_enable 0]
puts "Scan: enable net [$scan_enable getName]"

# Find the TAP by its instance prefix
# Its flops stay plain, so a scan shift never disturbs the TAP that holds scan mode.
set tap_prefix {}
foreach inst [$block getInsts] {
  if { [regexp {^(.*\.u_jtag_tap)\.} [$inst getName] -> prefix] } {
    set tap_prefix $prefix
    break
  }
}
if { $tap_prefix == "" } {
  utl::error FLW 302 "No instance under a u_jtag_tap prefix"
}
puts "Scan: TAP prefix $tap_prefix"

# Replace a cell by another master under the same name, keeping its nets
proc replace_master { inst master } {
  set block [ord::get_db_block]
  set name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net != "NULL" } {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }
  set location [$inst getLocation]
  set status [$inst getPlacementStatus]
  odb::dbInst_destroy $inst
  set new [odb::dbInst_create $block $master $name]
  foreach {pin net} $connections {
    [$new findITerm $pin] connect $net
  }
  if { $status != "NONE" } {
    $new setLocation {*}$location
    $new setPlacementStatus $status
  }
  return $new
}

# Swap every flop outside the TAP
set swapped 0
set kept 0
set missing {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if { ![regexp {^sg13g2_(s?df|dl)} $master] } {
    continue
  }
  if { [string match "${tap_prefix}.*" [$inst getName]] } {
    incr kept
    continue
  }
  if { [string match sg13g2_sdf* $master] } {
    continue
  }
  if { ![dict exists $twins $master] } {
    lappend missing "[$inst getName] ($master)"
    continue
  }
  set new [replace_master $inst [$db findMaster [dict get $twins $master]]]
  [$new findITerm SCE] connect $scan_enable
  incr swapped
}
if { [llength $missing] > 0 } {
  utl::error FLW 303 "Sequential cells without a scan twin: [lrange $missing 0 9]"
}
puts "Scan: $swapped flops swapped to scan flops, $kept TAP flops kept"
