# Project constraints in every stage

# Tell the constraints whether the tree is built, from the clocks of the stage's own copy
if { [llength [get_clocks -quiet clk]] > 0 && [get_property [get_clocks clk] is_propagated] } {
  set ::clock_tree_built 1
}

# Read the constraints as written, in a mode of their own that replaces the flow's copy
# The flow passes each stage a copy that write_sdc flattened, and that copy lost the crossing
# bounds on the flops that scan insertion replaced, so repair chased crossings as synchronous paths.
if { ![info exists ::tcon_constraints_read] } {
  read_sdc -mode flow $::env(TCON_SDC)
  set_mode flow
  set ::tcon_constraints_read 1
  if { [info exists ::clock_tree_built] && $::clock_tree_built } {
    set_propagated_clock [all_clocks]
  }
}

# Hold test_mode low while cells are placed and sized ahead of the tree
# The constraints leave test_mode and scan enable free so that shift paths get hold repair, from
# the clock tree hook on. Their setup is signed off in shift and capture.
if { ![info exists ::clock_tree_built] || !$::clock_tree_built } {
  set_case_analysis 0 [get_ports test_mode]
}
