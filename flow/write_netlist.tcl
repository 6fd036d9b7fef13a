# Netlist of a stage's database

read_db $::env(TCON_NETLIST_DB)

# Leave out the cells that have no logic: bond pads, corners and I/O fillers
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set name [$master getName]
    if { [string match bondpad* $name] || [string match sg13g2_Corner $name] || [string match sg13g2_Filler* $name] } {
      lappend physical $name
    }
  }
}
write_verilog -remove_cells $physical $::env(TCON_NETLIST_OUT)
exit 0
