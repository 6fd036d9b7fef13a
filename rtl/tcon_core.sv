// Wulfenite-TCON core

module tcon_core
  import tcon_pkg::*;
(
  // System
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,

  // Video in
  input  logic        vid_clk,
  input  logic [23:0] vid_data,
  input  logic        vid_de,
  input  logic        vid_hsync,
  input  logic        vid_vsync,

  // Panel out
  output logic        pnl_clk,
  output logic [7:0]  pnl_data,
  output logic [1:0]  pnl_field,
  output logic        pnl_de,
  output logic        pnl_hsync,
  output logic        pnl_vsync,

  // LED link
  output logic        led_clk,
  output logic [3:0]  led_data,
  output logic        led_latch,

  // SPI
  input  logic        spi_sclk,
  input  logic        spi_cs_n,
  input  logic        spi_mosi,
  output logic        spi_miso,

  // JTAG
  input  logic        jtag_tck,
  input  logic        jtag_tms,
  input  logic        jtag_tdi,
  input  logic        jtag_trst_n,
  output logic        jtag_tdo,
  output logic        jtag_tdo_en
);

  // Test control
  logic        scan_mode;
  logic        scan_active;
  logic        scan_en;
  logic        test_cg;
  logic        reset_bypass;
  logic        test_rst_n;
  logic [7:0]  scan_in;
  logic [7:0]  scan_out;
  logic [7:0]  pnl_data_func;

  // Resets
  logic        core_rst_n;
  logic        pix_rst_n;
  logic        vid_pix_rst_n;
  logic        solver_rst_n;
  logic        pix_hold;
  logic        solver_hold;
  logic        pix_rst_in_n;
  logic        solver_rst_in_n;

  // Register bus
  logic        bus_req;
  logic        bus_we;
  logic [15:0] bus_addr;
  logic [31:0] bus_wdata;
  logic        bus_ack;
  logic [31:0] bus_rdata;

  // Settings and status
  logic [6:0]  zone_w_cfg;
  logic [6:0]  zone_h_cfg;
  logic [15:0] mean_mul;
  logic [7:0]  target_mix;
  logic [15:0] default_bl;
  logic [9:0]  latch_line;
  logic [15:0] vsync_timeout;
  logic        pix_reset;
  logic        solver_reset;
  logic        field_resync;
  logic [1:0]  field_id;
  logic        frame_parity;
  logic [2:0]  field_valid;
  logic [5:0]  stats_valid;
  logic        short_line;
  logic        long_line;
  logic        short_field;
  logic        long_field;
  logic        early_vsync;
  logic        video_timeout;
  logic        panel_underflow;

  // Host table bus
  logic        host_req;
  logic [2:0]  host_table;
  logic        host_we;
  logic [9:0]  host_index;
  logic [63:0] host_wdata;
  logic        host_ack_degamma;
  logic [63:0] host_rdata_degamma;
  logic        host_ack_backlight;
  logic [63:0] host_rdata_backlight;
  logic        host_ack_compensate;
  logic [63:0] host_rdata_compensate;
  logic        host_ack_solver;
  logic [63:0] host_rdata_solver;

  // MBIST
  bist_ctl_t   bist_ctl;
  logic [BIST_MACROS-1:0] bist_err;
  logic        mbist_start;
  logic        mbist_stop;
  logic        mbist_done;
  logic        mbist_running;
  logic [BIST_MACROS-1:0] mbist_fail;
  logic [8:0]  mbist_fail_addr;
  logic [3:0]  mbist_fail_macro;
  logic        mbist_reset_req;
  logic        mbist_active;
  logic        mbist_start_pulse;
  logic        mbist_done_event;

  // Video stream
  logic        fifo_wr_en;
  logic [26:0] fifo_wr_data;
  logic        in_de;
  logic        in_hsync;
  logic        in_vsync;
  logic        word_valid;
  logic [26:0] word;

  // Pixel stream
  logic        px_valid;
  logic [7:0]  px_code;
  logic [1:0]  px_colour;
  logic        px_parity;
  logic        px_in_grid;
  logic [3:0]  px_zc;
  logic [6:0]  px_ux;
  logic [2:0]  px_zr;
  logic [6:0]  px_uy;
  logic        px_line_first;
  logic        px_line_last;
  logic        px_zone_last;
  logic        px_row_last;
  logic        field_start;
  logic        line_end;
  logic [2:0]  next_line_zr;
  logic [6:0]  next_line_uy;
  logic        next_line_in_grid;
  logic [6:0]  zone_h;
  logic        field_valid_cur;

  // Linear stream
  logic        dg_valid;
  logic [15:0] dg_lin;
  logic [1:0]  dg_colour;
  logic        dg_parity;
  logic        dg_in_grid;
  logic [3:0]  dg_zc;
  logic [6:0]  dg_ux;
  logic [2:0]  dg_zr;
  logic [6:0]  dg_uy;
  logic        dg_line_last;
  logic        dg_zone_last;
  logic        dg_row_last;
  logic        bl_valid;
  logic [15:0] bl_value;
  logic        out_valid;
  logic [7:0]  out_code;
  logic [1:0]  out_field;

  // Statistics and solver
  logic        stats_done;
  logic        stats_done_ram;
  logic [1:0]  stats_done_colour;
  logic        solve_req;
  logic [1:0]  solve_colour;
  logic        solve_stats_ram;
  logic        solve_done;
  logic [1:0]  done_colour;
  logic        solver_busy;
  logic        overrun;
  logic [15:0] solve_cycles;
  logic        st_req;
  logic        st_ram;
  logic [8:0]  st_addr;
  logic        st_gnt;
  logic        st_rvalid;
  logic [31:0] st_rdata;
  logic        fb_req;
  logic [8:0]  fb_addr;
  logic [15:0] fb_data;
  logic        fb_gnt;

  // LED link
  logic        led_send;
  logic [1:0]  led_send_colour;
  logic        led_send_zeros;
  logic        led_blank;
  logic        led_latch_req;
  logic        lk_req;
  logic [8:0]  lk_addr;
  logic        lk_gnt;
  logic        lk_rvalid;
  logic [15:0] lk_rdata;

  // Test modes, pad sharing and reset bypass
  test_ctrl u_test_ctrl (
    .test_mode    (test_mode),
    .scan_mode    (scan_mode),
    .rst_n        (rst_n),
    .vid_de       (vid_de),
    .vid_data     (vid_data[7:0]),
    .pnl_data_func(pnl_data_func),
    .scan_active  (scan_active),
    .scan_en      (scan_en),
    .test_cg      (test_cg),
    .reset_bypass (reset_bypass),
    .test_rst_n   (test_rst_n),
    .scan_in      (scan_in),
    .scan_out     (scan_out),
    .pnl_data     (pnl_data)
  );

  // Core reset
  sync_reset u_core_reset (
    .clk        (clk),
    .rst_n      (reset_bypass ? test_rst_n : rst_n),
    .test_bypass(reset_bypass),
    .test_rst_n (test_rst_n),
    .rst_out_n  (core_rst_n)
  );

  // Hold the pixel path and the solver from one flop each, so that their reset inputs cannot glitch
  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      pix_hold <= 1'b1;
      solver_hold <= 1'b1;
    end else begin
      pix_hold <= pix_reset || mbist_reset_req;
      solver_hold <= solver_reset || mbist_reset_req;
    end
  end

  assign pix_rst_in_n = reset_bypass ? test_rst_n : (rst_n && !pix_hold);
  assign solver_rst_in_n = reset_bypass ? test_rst_n : (rst_n && !solver_hold);

  // Pixel-path reset on both sides of the FIFOs
  sync_reset u_pix_reset (
    .clk        (clk),
    .rst_n      (pix_rst_in_n),
    .test_bypass(reset_bypass),
    .test_rst_n (test_rst_n),
    .rst_out_n  (pix_rst_n)
  );

  sync_reset u_vid_pix_reset (
    .clk        (vid_clk),
    .rst_n      (pix_rst_in_n),
    .test_bypass(reset_bypass),
    .test_rst_n (test_rst_n),
    .rst_out_n  (vid_pix_rst_n)
  );

  // Solver reset
  sync_reset u_solver_reset (
    .clk        (clk),
    .rst_n      (solver_rst_in_n),
    .test_bypass(reset_bypass),
    .test_rst_n (test_rst_n),
    .rst_out_n  (solver_rst_n)
  );

  // Host interface
  spi_port u_spi_port (
    .clk        (clk),
    .core_rst_n (core_rst_n),
    .rst_n      (rst_n),
    .scan_active(scan_active),
    .spi_sclk   (spi_sclk),
    .spi_cs_n   (spi_cs_n),
    .spi_mosi   (spi_mosi),
    .spi_miso   (spi_miso),
    .bus_req    (bus_req),
    .bus_we     (bus_we),
    .bus_addr   (bus_addr),
    .bus_wdata  (bus_wdata),
    .bus_ack    (bus_ack),
    .bus_rdata  (bus_rdata)
  );

  regs u_regs (
    .clk                  (clk),
    .rst_n                (core_rst_n),
    .bus_req              (bus_req),
    .bus_we               (bus_we),
    .bus_addr             (bus_addr),
    .bus_wdata            (bus_wdata),
    .bus_ack              (bus_ack),
    .bus_rdata            (bus_rdata),
    .zone_w_cfg           (zone_w_cfg),
    .zone_h_cfg           (zone_h_cfg),
    .mean_mul             (mean_mul),
    .target_mix           (target_mix),
    .default_bl           (default_bl),
    .latch_line           (latch_line),
    .vsync_timeout        (vsync_timeout),
    .pix_reset            (pix_reset),
    .solver_reset         (solver_reset),
    .field_resync         (field_resync),
    .field_id             (field_id),
    .frame_parity         (frame_parity),
    .solver_busy          (solver_busy),
    .mbist_active         (mbist_active),
    .field_valid          (field_valid),
    .stats_valid          (stats_valid),
    .solve_cycles         (solve_cycles),
    .overrun              (overrun),
    .short_line           (short_line),
    .long_line            (long_line),
    .short_field          (short_field),
    .long_field           (long_field),
    .early_vsync          (early_vsync),
    .video_timeout        (video_timeout),
    .panel_underflow      (panel_underflow),
    .mbist_done_event     (mbist_done_event),
    .host_req             (host_req),
    .host_table           (host_table),
    .host_we              (host_we),
    .host_index           (host_index),
    .host_wdata           (host_wdata),
    .host_ack_degamma     (host_ack_degamma),
    .host_rdata_degamma   (host_rdata_degamma),
    .host_ack_backlight   (host_ack_backlight),
    .host_rdata_backlight (host_rdata_backlight),
    .host_ack_compensate  (host_ack_compensate),
    .host_rdata_compensate(host_rdata_compensate),
    .host_ack_solver      (host_ack_solver),
    .host_rdata_solver    (host_rdata_solver)
  );

  // Test access port and memory test
  jtag_tap u_jtag_tap (
    .jtag_tck        (jtag_tck),
    .jtag_trst_n     (jtag_trst_n),
    .jtag_tms        (jtag_tms),
    .jtag_tdi        (jtag_tdi),
    .jtag_tdo        (jtag_tdo),
    .jtag_tdo_en     (jtag_tdo_en),
    .rst_n           (rst_n),
    .test_mode       (test_mode),
    .scan_mode       (scan_mode),
    .mbist_start     (mbist_start),
    .mbist_stop      (mbist_stop),
    .mbist_done      (mbist_done),
    .mbist_running   (mbist_running),
    .mbist_fail      (mbist_fail),
    .mbist_fail_addr (mbist_fail_addr),
    .mbist_fail_macro(mbist_fail_macro)
  );

  mbist u_mbist (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .start_request    (mbist_start),
    .stop_request     (mbist_stop),
    .bist_ctl         (bist_ctl),
    .bist_err         (bist_err),
    .done             (mbist_done),
    .running          (mbist_running),
    .fail             (mbist_fail),
    .fail_addr        (mbist_fail_addr),
    .fail_macro       (mbist_fail_macro),
    .mbist_reset_req  (mbist_reset_req),
    .mbist_active     (mbist_active),
    .mbist_start_pulse(mbist_start_pulse),
    .mbist_done_event (mbist_done_event)
  );

  // Video input and crossing into clk
  vid_in u_vid_in (
    .vid_clk      (vid_clk),
    .vid_pix_rst_n(vid_pix_rst_n),
    .vid_data     (vid_data),
    .vid_de       (vid_de),
    .vid_hsync    (vid_hsync),
    .vid_vsync    (vid_vsync),
    .fifo_wr_en   (fifo_wr_en),
    .fifo_wr_data (fifo_wr_data),
    .in_de        (in_de),
    .in_hsync     (in_hsync),
    .in_vsync     (in_vsync)
  );

  pix_fifo u_pix_fifo (
    .vid_clk      (vid_clk),
    .vid_pix_rst_n(vid_pix_rst_n),
    .wr_en        (fifo_wr_en),
    .wr_data      (fifo_wr_data),
    .clk          (clk),
    .pix_rst_n    (pix_rst_n),
    .rd_valid     (word_valid),
    .rd_data      (word)
  );

  // Fields, lines and zones
  frame_ctrl u_frame_ctrl (
    .clk              (clk),
    .core_rst_n       (core_rst_n),
    .pix_rst_n        (pix_rst_n),
    .solver_rst_n     (solver_rst_n),
    .word_valid       (word_valid),
    .word             (word),
    .zone_w_cfg       (zone_w_cfg),
    .zone_h_cfg       (zone_h_cfg),
    .latch_line       (latch_line),
    .vsync_timeout    (vsync_timeout),
    .field_resync     (field_resync),
    .pix_reset        (pix_reset),
    .mbist_start_pulse(mbist_start_pulse),
    .px_valid         (px_valid),
    .px_code          (px_code),
    .px_colour        (px_colour),
    .px_parity        (px_parity),
    .px_in_grid       (px_in_grid),
    .px_zc            (px_zc),
    .px_ux            (px_ux),
    .px_zr            (px_zr),
    .px_uy            (px_uy),
    .px_line_first    (px_line_first),
    .px_line_last     (px_line_last),
    .px_zone_last     (px_zone_last),
    .px_row_last      (px_row_last),
    .field_start      (field_start),
    .line_end         (line_end),
    .next_line_zr     (next_line_zr),
    .next_line_uy     (next_line_uy),
    .next_line_in_grid(next_line_in_grid),
    .zone_h           (zone_h),
    .field_valid_cur  (field_valid_cur),
    .stats_done       (stats_done),
    .stats_done_ram   (stats_done_ram),
    .stats_done_colour(stats_done_colour),
    .solve_req        (solve_req),
    .solve_colour     (solve_colour),
    .solve_stats_ram  (solve_stats_ram),
    .solve_done       (solve_done),
    .done_colour      (done_colour),
    .led_send         (led_send),
    .led_send_colour  (led_send_colour),
    .led_send_zeros   (led_send_zeros),
    .led_blank        (led_blank),
    .led_latch_req    (led_latch_req),
    .field_id         (field_id),
    .frame_parity     (frame_parity),
    .field_valid      (field_valid),
    .stats_valid      (stats_valid),
    .short_line       (short_line),
    .long_line        (long_line),
    .short_field      (short_field),
    .long_field       (long_field),
    .early_vsync      (early_vsync),
    .video_timeout    (video_timeout)
  );

  // Pixel datapath
  degamma u_degamma (
    .clk          (clk),
    .core_rst_n   (core_rst_n),
    .pix_rst_n    (pix_rst_n),
    .test_cg      (test_cg),
    .px_valid     (px_valid),
    .px_code      (px_code),
    .px_colour    (px_colour),
    .px_parity    (px_parity),
    .px_in_grid   (px_in_grid),
    .px_zc        (px_zc),
    .px_ux        (px_ux),
    .px_zr        (px_zr),
    .px_uy        (px_uy),
    .px_line_last (px_line_last),
    .px_zone_last (px_zone_last),
    .px_row_last  (px_row_last),
    .dg_valid     (dg_valid),
    .dg_lin       (dg_lin),
    .dg_colour    (dg_colour),
    .dg_parity    (dg_parity),
    .dg_in_grid   (dg_in_grid),
    .dg_zc        (dg_zc),
    .dg_ux        (dg_ux),
    .dg_zr        (dg_zr),
    .dg_uy        (dg_uy),
    .dg_line_last (dg_line_last),
    .dg_zone_last (dg_zone_last),
    .dg_row_last  (dg_row_last),
    .host_req     (host_req),
    .host_table   (host_table),
    .host_we      (host_we),
    .host_index   (host_index),
    .host_wdata   (host_wdata),
    .host_ack     (host_ack_degamma),
    .host_rdata   (host_rdata_degamma),
    .bist         (bist_ctl),
    .bist_err     (bist_err[BIST_DEGAMMA])
  );

  zone_stats u_zone_stats (
    .clk              (clk),
    .core_rst_n       (core_rst_n),
    .pix_rst_n        (pix_rst_n),
    .test_cg          (test_cg),
    .dg_valid         (dg_valid),
    .dg_lin           (dg_lin),
    .dg_colour        (dg_colour),
    .dg_parity        (dg_parity),
    .dg_in_grid       (dg_in_grid),
    .dg_zc            (dg_zc),
    .dg_ux            (dg_ux),
    .dg_zr            (dg_zr),
    .dg_uy            (dg_uy),
    .dg_line_last     (dg_line_last),
    .dg_zone_last     (dg_zone_last),
    .dg_row_last      (dg_row_last),
    .mean_mul         (mean_mul),
    .stats_done       (stats_done),
    .stats_done_ram   (stats_done_ram),
    .stats_done_colour(stats_done_colour),
    .solve_stats_ram  (st_ram),
    .st_req           (st_req),
    .st_addr          (st_addr),
    .st_gnt           (st_gnt),
    .st_rvalid        (st_rvalid),
    .st_rdata         (st_rdata),
    .bist             (bist_ctl),
    .bist_err         (bist_err[BIST_STATS1:BIST_STATS0])
  );

  backlight u_backlight (
    .clk            (clk),
    .core_rst_n     (core_rst_n),
    .pix_rst_n      (pix_rst_n),
    .test_cg        (test_cg),
    .px_valid       (px_valid),
    .px_colour      (px_colour),
    .px_in_grid     (px_in_grid),
    .px_zc          (px_zc),
    .px_ux          (px_ux),
    .px_line_first  (px_line_first),
    .field_start    (field_start),
    .line_end       (line_end),
    .next_line_zr   (next_line_zr),
    .next_line_uy   (next_line_uy),
    .zone_h         (zone_h),
    .field_valid_cur(field_valid_cur),
    .default_bl     (default_bl),
    .bl_valid       (bl_valid),
    .bl_value       (bl_value),
    .lk_req         (lk_req),
    .lk_addr        (lk_addr),
    .lk_gnt         (lk_gnt),
    .lk_rvalid      (lk_rvalid),
    .lk_rdata       (lk_rdata),
    .fb_req         (fb_req),
    .fb_addr        (fb_addr),
    .fb_data        (fb_data),
    .fb_gnt         (fb_gnt),
    .host_req       (host_req),
    .host_table     (host_table),
    .host_we        (host_we),
    .host_index     (host_index),
    .host_wdata     (host_wdata),
    .host_ack       (host_ack_backlight),
    .host_rdata     (host_rdata_backlight),
    .bist           (bist_ctl),
    .bist_err       ({bist_err[BIST_SPREAD], bist_err[BIST_FIELD]})
  );

  compensate u_compensate (
    .clk        (clk),
    .core_rst_n (core_rst_n),
    .pix_rst_n  (pix_rst_n),
    .test_cg    (test_cg),
    .dg_valid   (dg_valid),
    .dg_lin     (dg_lin),
    .dg_colour  (dg_colour),
    .dg_in_grid (dg_in_grid),
    .bl_valid   (bl_valid),
    .bl_value   (bl_value),
    .out_valid  (out_valid),
    .out_code   (out_code),
    .out_field  (out_field),
    .host_req   (host_req),
    .host_table (host_table),
    .host_we    (host_we),
    .host_index (host_index),
    .host_wdata (host_wdata),
    .host_ack   (host_ack_compensate),
    .host_rdata (host_rdata_compensate),
    .bist       (bist_ctl),
    .bist_err   (bist_err[BIST_PANEL:BIST_RECIP])
  );

  // Panel output and crossing back into vid_clk
  pnl_out u_pnl_out (
    .clk            (clk),
    .pix_rst_n      (pix_rst_n),
    .out_valid      (out_valid),
    .out_code       (out_code),
    .out_field      (out_field),
    .panel_underflow(panel_underflow),
    .vid_clk        (vid_clk),
    .vid_pix_rst_n  (vid_pix_rst_n),
    .test_cg        (test_cg),
    .in_de          (in_de),
    .in_hsync       (in_hsync),
    .in_vsync       (in_vsync),
    .pnl_clk        (pnl_clk),
    .pnl_data       (pnl_data_func),
    .pnl_field      (pnl_field),
    .pnl_de         (pnl_de),
    .pnl_hsync      (pnl_hsync),
    .pnl_vsync      (pnl_vsync)
  );

  // LED intensities
  led_link u_led_link (
    .clk            (clk),
    .core_rst_n     (core_rst_n),
    .led_send       (led_send),
    .led_send_colour(led_send_colour),
    .led_send_zeros (led_send_zeros),
    .led_blank      (led_blank),
    .led_latch_req  (led_latch_req),
    .lk_req         (lk_req),
    .lk_addr        (lk_addr),
    .lk_gnt         (lk_gnt),
    .lk_rvalid      (lk_rvalid),
    .lk_rdata       (lk_rdata),
    .led_clk        (led_clk),
    .led_data       (led_data),
    .led_latch      (led_latch)
  );

  // Zone solver
  solver u_solver (
    .clk            (clk),
    .rst_n          (solver_rst_n),
    .core_rst_n     (core_rst_n),
    .test_cg        (test_cg),
    .solve_req      (solve_req),
    .solve_colour   (solve_colour),
    .solve_stats_ram(solve_stats_ram),
    .target_mix     (target_mix),
    .solve_done     (solve_done),
    .done_colour    (done_colour),
    .busy           (solver_busy),
    .overrun        (overrun),
    .solve_cycles   (solve_cycles),
    .host_req       (host_req),
    .host_table     (host_table),
    .host_we        (host_we),
    .host_index     (host_index),
    .host_wdata     (host_wdata),
    .host_ack       (host_ack_solver),
    .host_rdata     (host_rdata_solver),
    .st_req         (st_req),
    .st_ram         (st_ram),
    .st_addr        (st_addr),
    .st_gnt         (st_gnt),
    .st_rvalid      (st_rvalid),
    .st_rdata       (st_rdata),
    .fb_req         (fb_req),
    .fb_addr        (fb_addr),
    .fb_data        (fb_data),
    .fb_gnt         (fb_gnt),
    .bist           (bist_ctl),
    .bist_err       (bist_err[BIST_ITER1:BIST_COEF0])
  );

endmodule
