--timescale 1ns/1ps
rtl/tcon_pkg.sv
rtl/sync_bit.sv
rtl/sync_reset.sv
rtl/clock_gate.sv
tb/cells/sg13g2_slgcp_1.sv
rtl/async_fifo.sv
rtl/vid_in.sv
rtl/pix_fifo.sv
rtl/frame_ctrl.sv
rtl/pnl_out.sv
rtl/led_link.sv
tb/unit/video_tb.sv
