+define+FUNCTIONAL
$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_256x48_c2_bm_bist.v
$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_512x16_c2_bm_bist.v
$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_512x32_c2_bm_bist.v
$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v
tb/cells/sg13g2_slgcp_1.sv
tb/cells/sg13g2_buf_1.sv
tb/cells/sg13g2_mux2_1.sv
tb/cells/sg13g2_and2_1.sv
rtl/tcon_pkg.sv
rtl/sync_bit.sv
rtl/sync_reset.sv
rtl/clock_gate.sv
rtl/sram_1p.sv
rtl/test_ctrl_pad_mux.sv
rtl/test_ctrl.sv
rtl/spi_port.sv
rtl/regs.sv
rtl/jtag_tap.sv
rtl/mbist.sv
tb/unit/control_tb.sv
