-DFUNCTIONAL
--timescale 1ns/1ps
rtl/tcon_pkg.sv
rtl/clock_gate.sv
rtl/sram_1p.sv
tb/cells/sg13g2_slgcp_1.sv
$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_256x48_c2_bm_bist.v
$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_512x16_c2_bm_bist.v
$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_512x32_c2_bm_bist.v
$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v
rtl/degamma.sv
rtl/zone_stats.sv
rtl/backlight.sv
rtl/compensate.sv
tb/unit/datapath_tb.sv
