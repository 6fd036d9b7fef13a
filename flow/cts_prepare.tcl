# Clock tree preparation

source [file join [file dirname [info script]] constraints.tcl]

# Take the SRAM clock gates off the clock before the tree is built
# The tree builder would balance each macro against the registers and clock it
# as late as its capture flops. cts.tcl hangs each gate back on an earlier tap
# of the register tree, so that the macro is clocked ahead of its read data
# flops.
set block [ord::get_db_block]
set detached 0
foreach macro [$block getInsts] {
  if { [[$macro getMaster] getType] != "BLOCK" } {
    continue
  }
  set clock_net [[$macro findITerm A_CLK] getNet]
  if { $clock_net == "NULL" } {
    continue
  }
  foreach iterm [$clock_net getITerms] {
    set driver [$iterm getInst]
    if { [$iterm isOutputSignal] && [string match *gcp* [[$driver getMaster] getName]] } {
      [$driver findITerm CLK] disconnect
      incr detached
    }
  }
}
puts "SRAM clock gates taken off the clock: $detached"
