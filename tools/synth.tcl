# Synthesis of tcon_chip

lassign $argv out_dir sdc_file threads
set rtl_files [lrange $argv 3 end]
file mkdir $out_dir
set_thread_count $threads

# Read the slow corner: cells first (time unit), then pads and macros
set pdk $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set macros {
  RM_IHPSG13_1P_256x48_c2_bm_bist
  RM_IHPSG13_1P_512x16_c2_bm_bist
  RM_IHPSG13_1P_512x32_c2_bm_bist
  RM_IHPSG13_1P_512x64_c2_bm_bist
}
read_liberty $pdk/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $pdk/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib
foreach macro $macros {
  read_liberty $pdk/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib
}

# Read the wires and cell sizes
read_lef $pdk/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $pdk/sg13g2_stdcell/lef/sg13g2_stdcell.lef
read_lef $pdk/sg13g2_io/lef/sg13g2_io.lef
foreach macro $macros {
  read_lef $pdk/sg13g2_sram/lef/$macro.lef
}

# Bar cells that only the layout flow or the RTL may place
# Pads would serve as buffers, the clock gates and latches are instantiated
# where needed, scan flops and lockups come with scan insertion, and delay
# cells are kept for hold repair.
set_dont_use {
  sg13g2_IOPad*
  sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold
  sg13g2_dfrbp_2
  sg13g2_sdf*
  sg13g2_dlh* sg13g2_dll*
  sg13g2_dlygate*
  sg13g2_ebufn* sg13g2_einvn*
  sg13g2_antennanp sg13g2_fill_* sg13g2_decap_*
}

# Keep every register of the RTL, with its polarity, for the equivalence checks
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

read_rtl -top tcon_chip $rtl_files

# Keep the synchronizers whole
# No logic around them may be merged into their stages or the reset bypass,
# which the crossing checks take apart by structure.
set_keep_hierarchy sync_reset sync_bit

# Keep the scan enable cell, which drives nothing until the chains are stitched
set_dont_touch u_core.u_test_ctrl.u_scan_en

# Time against the functional mode
read_sdc -read_dir /opt/signoff $sdc_file

synthesize -stages $out_dir/stages
report_results
report_results > $out_dir/results.txt
report_cell_usage -flat > $out_dir/cells.txt
report_checks -path_count 20 > $out_dir/paths.txt
report_estimate -path_count 4 > $out_dir/estimate.txt
report_check_types > $out_dir/design_rules.txt
report_self_check > $out_dir/self_check.txt

# Write the netlist and the reference for the equivalence check
write_netlist -flat $out_dir/tcon_chip.v
write_register_record $out_dir/registers.tsv
write_reference -findings $out_dir/reference.found $out_dir/reference.v
