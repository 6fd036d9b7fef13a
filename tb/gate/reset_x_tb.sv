// Unknown control outputs after the shortest resets

`timescale 1ns / 1ps

module reset_x_tb;

  localparam realtime VID_CLK_PERIOD = 13.333;
  localparam realtime SPI_SCLK_PERIOD = 100.0;
  localparam realtime TCK_PERIOD = 50.0;
  localparam realtime TRST_LENGTH = TCK_PERIOD;
  localparam int WATCH_CYCLES = 5400;

  // The shortest rst_n is 1 us at any core clock, because it must span four cycles of a 4 MHz pixel clock
  localparam realtime RST_LENGTH = 1000.0;

  logic        clk = 0;
  logic        rst_n = 0;
  logic        test_mode = 0;
  logic        vid_clk = 0;
  logic [23:0] vid_data = '0;
  logic        vid_de = 0;
  logic        vid_hsync = 0;
  logic        vid_vsync = 0;
  logic        spi_sclk = 0;
  logic        spi_cs_n = 1;
  logic        spi_mosi = 0;
  logic        jtag_tck = 0;
  logic        jtag_tms = 1;
  logic        jtag_tdi = 0;
  logic        jtag_trst_n = 0;

  wire         pnl_clk;
  wire  [7:0]  pnl_data;
  wire  [1:0]  pnl_field;
  wire         pnl_de;
  wire         pnl_hsync;
  wire         pnl_vsync;
  wire         led_clk;
  wire  [3:0]  led_data;
  wire         led_latch;
  wire         spi_miso;
  wire         jtag_tdo;

  tcon_chip dut (.*);

  realtime clk_period = 8.333;

  // Run every clock from time zero, clk at the period of +period_ns
  initial begin
    void'($value$plusargs("period_ns=%f", clk_period));
    forever #(clk_period / 2) clk = !clk;
  end

  always #(VID_CLK_PERIOD / 2) vid_clk = !vid_clk;
  always #(SPI_SCLK_PERIOD / 2) spi_sclk = !spi_sclk;
  always #(TCK_PERIOD / 2) jtag_tck = !jtag_tck;

  // Send short lines and fields with +video; the pixel path stays in reset, so nothing may reach the panel
  bit video = 0;
  int pixel = 0;
  int line = 0;

  always @(negedge vid_clk) begin
    if (video) begin
      pixel = (pixel + 1) % 100;
      if (pixel == 0) begin
        line = (line + 1) % 10;
      end
      vid_de <= pixel < 64 && line < 8;
      vid_hsync <= pixel >= 80 && pixel < 90;
      vid_vsync <= line == 9;
      vid_data <= 24'($urandom);
    end
  end

  wire [20:0] control = {pnl_clk, pnl_de, pnl_hsync, pnl_vsync, pnl_field, led_clk, led_latch,
                         led_data, spi_miso, pnl_data};
  wire [12:0] held_low = {pnl_de, pnl_hsync, pnl_vsync, pnl_field, pnl_data};

  bit      watching = 0;
  int      errors = 0;
  int      samples = 0;
  int      led_clk_rises = 0;
  int      led_latch_rises = 0;
  int      pnl_clk_rises = 0;
  realtime last_unknown = -1.0;
  realtime watch_step;
  int      tdo_samples = 0;
  int      tdo_errors = 0;

  function automatic string unknown_names(input logic [20:0] value);
    string names [21] = '{"pnl_data[0]", "pnl_data[1]", "pnl_data[2]", "pnl_data[3]", "pnl_data[4]",
                          "pnl_data[5]", "pnl_data[6]", "pnl_data[7]", "spi_miso",
                          "led_data[0]", "led_data[1]", "led_data[2]", "led_data[3]", "led_latch",
                          "led_clk", "pnl_field[0]", "pnl_field[1]", "pnl_vsync", "pnl_hsync",
                          "pnl_de", "pnl_clk"};
    string text = "";
    for (int index = 0; index < 21; index++) begin
      if ($isunknown(value[index])) begin
        text = {text, " ", names[index]};
      end
    end
    return text;
  endfunction

  // TMS stays high, so the TAP never leaves Test-Logic-Reset and its TDO pad must stay released
  task automatic judge_tdo(input string where);
    tdo_samples++;
    if (jtag_tdo !== 1'bz) begin
      if (tdo_errors < 10) begin
        $display("reset_x: ERROR %t (%s): jtag_tdo is %b in Test-Logic-Reset, expected z", $realtime, where,
                 jtag_tdo);
      end
      tdo_errors++;
      errors++;
    end
  endtask

  // Check at every change of an output and at both clk edges
  task automatic judge(input string where);
    judge_tdo(where);
    samples++;
    if ($isunknown(control)) begin
      if (errors < 10) begin
        $display("reset_x: ERROR %t (%s): unknown:%s", $realtime, where, unknown_names(control));
      end
      errors++;
    end else if (held_low !== '0) begin
      if (errors < 10) begin
        $display("reset_x: ERROR %t (%s): panel outputs %b while the pixel path is in reset",
                 $realtime, where, held_low);
      end
      errors++;
    end
  endtask

  always @(control) begin
    if ($isunknown(control)) begin
      last_unknown = $realtime;
    end
    if (watching) begin
      judge("output change");
    end
  end

  always @(clk) begin
    if (watching) begin
      judge("clk edge");
    end
  end

  always @(jtag_tdo) begin
    if (watching) begin
      judge_tdo("jtag_tdo change");
    end
  end

  always @(posedge led_clk) if (watching) led_clk_rises++;
  always @(posedge led_latch) if (watching) led_latch_rises++;
  always @(posedge pnl_clk) if (watching) pnl_clk_rises++;

  initial begin
    $timeformat(-9, 3, " ns", 0);
    video = $test$plusargs("video");
    if (video) begin
      $display("reset_x: video input running");
    end

    // Apply both resets for their least lengths; TDO is judged after the first TCK edge within the TAP reset
    #(TRST_LENGTH - 1.0);
    judge_tdo("jtag_trst_n low");
    #1.0;
    jtag_trst_n = 1;
    $display("reset_x: %t: jtag_trst_n released", $realtime);
    #(RST_LENGTH - TRST_LENGTH);
    rst_n = 1;

    // Watch for WATCH_CYCLES of clk in three steps of whole microseconds, which takes in the blank LED
    // frame of 512 bits at clk/8 and its latch
    watch_step = 1000.0 * $ceil(WATCH_CYCLES * clk_period / 3000.0);
    $display("reset_x: %t: rst_n released, watching %0.0f us", $realtime, 3 * watch_step / 1000.0);
    watching = 1;
    judge("release");

    for (int step = 1; step <= 3; step++) begin
      #(watch_step);
      $display("reset_x: %t: %0d samples, %0d errors", $realtime, samples, errors);
    end
    watching = 0;

    if (last_unknown < 0.0) begin
      $display("reset_x: no control output was ever unknown");
    end else begin
      $display("reset_x: control outputs last unknown at %t", last_unknown);
    end
    $display("reset_x: pnl_clk rises %0d, led_clk rises %0d, led_latch rises %0d", pnl_clk_rises,
             led_clk_rises, led_latch_rises);
    $display("reset_x: jtag_tdo judged %0d times, %0d not z", tdo_samples, tdo_errors);
    if (pnl_clk_rises == 0 || led_clk_rises != 512 || led_latch_rises != 1) begin
      $display("reset_x: ERROR expected a running pnl_clk and one blank LED frame of 512 bits with one latch");
      errors++;
    end
    if (errors == 0) begin
      $display("RESET_X PASS");
    end else begin
      $display("RESET_X FAIL: %0d errors", errors);
    end
    $finish;
  end

endmodule
