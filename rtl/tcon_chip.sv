// Wulfenite-TCON chip with pad ring

module tcon_chip (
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
  output wire         jtag_tdo
);

  logic        core_clk;
  logic        core_rst_n;
  logic        core_test_mode;
  logic        core_vid_clk;
  logic [23:0] core_vid_data;
  logic        core_vid_de;
  logic        core_vid_hsync;
  logic        core_vid_vsync;
  logic        core_pnl_clk;
  logic [7:0]  core_pnl_data;
  logic [1:0]  core_pnl_field;
  logic        core_pnl_de;
  logic        core_pnl_hsync;
  logic        core_pnl_vsync;
  logic        core_led_clk;
  logic [3:0]  core_led_data;
  logic        core_led_latch;
  logic        core_spi_sclk;
  logic        core_spi_cs_n;
  logic        core_spi_mosi;
  logic        core_spi_miso;
  logic        core_jtag_tck;
  logic        core_jtag_tms;
  logic        core_jtag_tdi;
  logic        core_jtag_trst_n;
  logic        core_jtag_tdo;
  logic        core_jtag_tdo_en;

  // System pads
  pad_in u_pad_clk (.pad(clk), .core(core_clk));
  pad_in u_pad_rst_n (.pad(rst_n), .core(core_rst_n));
  pad_in u_pad_test_mode (.pad(test_mode), .core(core_test_mode));

  // Video pads
  pad_in u_pad_vid_clk (.pad(vid_clk), .core(core_vid_clk));
  pad_in u_pad_vid_de (.pad(vid_de), .core(core_vid_de));
  pad_in u_pad_vid_hsync (.pad(vid_hsync), .core(core_vid_hsync));
  pad_in u_pad_vid_vsync (.pad(vid_vsync), .core(core_vid_vsync));

  for (genvar i = 0; i < 24; i++) begin : g_vid_data
    pad_in u_pad (.pad(vid_data[i]), .core(core_vid_data[i]));
  end

  // Panel pads
  pad_out u_pad_pnl_clk (.core(core_pnl_clk), .pad(pnl_clk));
  pad_out u_pad_pnl_de (.core(core_pnl_de), .pad(pnl_de));
  pad_out u_pad_pnl_hsync (.core(core_pnl_hsync), .pad(pnl_hsync));
  pad_out u_pad_pnl_vsync (.core(core_pnl_vsync), .pad(pnl_vsync));

  for (genvar i = 0; i < 8; i++) begin : g_pnl_data
    pad_out u_pad (.core(core_pnl_data[i]), .pad(pnl_data[i]));
  end

  for (genvar i = 0; i < 2; i++) begin : g_pnl_field
    pad_out u_pad (.core(core_pnl_field[i]), .pad(pnl_field[i]));
  end

  // LED pads
  pad_out u_pad_led_clk (.core(core_led_clk), .pad(led_clk));
  pad_out u_pad_led_latch (.core(core_led_latch), .pad(led_latch));

  for (genvar i = 0; i < 4; i++) begin : g_led_data
    pad_out u_pad (.core(core_led_data[i]), .pad(led_data[i]));
  end

  // SPI pads
  pad_in u_pad_spi_sclk (.pad(spi_sclk), .core(core_spi_sclk));
  pad_in u_pad_spi_cs_n (.pad(spi_cs_n), .core(core_spi_cs_n));
  pad_in u_pad_spi_mosi (.pad(spi_mosi), .core(core_spi_mosi));
  pad_out #(.STRONG(1'b1)) u_pad_spi_miso (.core(core_spi_miso), .pad(spi_miso));

  // JTAG pads
  pad_in u_pad_jtag_tck (.pad(jtag_tck), .core(core_jtag_tck));
  pad_in u_pad_jtag_tms (.pad(jtag_tms), .core(core_jtag_tms));
  pad_in u_pad_jtag_tdi (.pad(jtag_tdi), .core(core_jtag_tdi));
  pad_in u_pad_jtag_trst_n (.pad(jtag_trst_n), .core(core_jtag_trst_n));
  pad_tri_out u_pad_jtag_tdo (.core(core_jtag_tdo), .enable(core_jtag_tdo_en), .pad(jtag_tdo));

  // Core supply pads
  pad_supply #(.KIND(0)) u_pad_vdd_n0 ();
  pad_supply #(.KIND(1)) u_pad_vss_n0 ();
  pad_supply #(.KIND(0)) u_pad_vdd_e0 ();
  pad_supply #(.KIND(1)) u_pad_vss_e0 ();
  pad_supply #(.KIND(0)) u_pad_vdd_w0 ();
  pad_supply #(.KIND(0)) u_pad_vdd_w1 ();
  pad_supply #(.KIND(1)) u_pad_vss_w0 ();
  pad_supply #(.KIND(1)) u_pad_vss_w1 ();
  pad_supply #(.KIND(0)) u_pad_vdd_s0 ();
  pad_supply #(.KIND(0)) u_pad_vdd_s1 ();
  pad_supply #(.KIND(1)) u_pad_vss_s0 ();
  pad_supply #(.KIND(1)) u_pad_vss_s1 ();

  // I/O supply pads
  pad_supply #(.KIND(2)) u_pad_iovdd_e0 ();
  pad_supply #(.KIND(2)) u_pad_iovdd_e1 ();
  pad_supply #(.KIND(3)) u_pad_iovss_e0 ();
  pad_supply #(.KIND(3)) u_pad_iovss_e1 ();
  pad_supply #(.KIND(2)) u_pad_iovdd_w0 ();
  pad_supply #(.KIND(2)) u_pad_iovdd_s0 ();
  pad_supply #(.KIND(3)) u_pad_iovss_s0 ();
  pad_supply #(.KIND(3)) u_pad_iovss_s1 ();

  // Core
  tcon_core u_core (
    .clk        (core_clk),
    .rst_n      (core_rst_n),
    .test_mode  (core_test_mode),
    .vid_clk    (core_vid_clk),
    .vid_data   (core_vid_data),
    .vid_de     (core_vid_de),
    .vid_hsync  (core_vid_hsync),
    .vid_vsync  (core_vid_vsync),
    .pnl_clk    (core_pnl_clk),
    .pnl_data   (core_pnl_data),
    .pnl_field  (core_pnl_field),
    .pnl_de     (core_pnl_de),
    .pnl_hsync  (core_pnl_hsync),
    .pnl_vsync  (core_pnl_vsync),
    .led_clk    (core_led_clk),
    .led_data   (core_led_data),
    .led_latch  (core_led_latch),
    .spi_sclk   (core_spi_sclk),
    .spi_cs_n   (core_spi_cs_n),
    .spi_mosi   (core_spi_mosi),
    .spi_miso   (core_spi_miso),
    .jtag_tck   (core_jtag_tck),
    .jtag_tms   (core_jtag_tms),
    .jtag_tdi   (core_jtag_tdi),
    .jtag_trst_n(core_jtag_trst_n),
    .jtag_tdo   (core_jtag_tdo),
    .jtag_tdo_en(core_jtag_tdo_en)
  );

endmodule
