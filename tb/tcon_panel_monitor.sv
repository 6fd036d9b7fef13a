// Panel output monitor
`timescale 1ns/1ps

module tcon_panel_monitor (
  input logic       vid_clk,
  input logic       vid_de,
  input logic       vid_hsync,
  input logic       vid_vsync,
  input logic       pnl_clk,
  input logic [7:0] pnl_data,
  input logic [1:0] pnl_field,
  input logic       pnl_de,
  input logic       pnl_hsync,
  input logic       pnl_vsync,
  input logic       test_mode
);

  import tcon_model_pkg::*;

  tcon_model model;
  panel_line_exp expected [$];

  int errors = 0;
  int lines_checked = 0;
  int pixels_checked = 0;
  bit judging = 0;
  bit resume_at_vsync = 0;
  int delay = -1;

  // Input timing history, one entry per vid_clk cycle
  longint vid_cycle = 0;
  bit [2:0] in_history [8192];

  always @(posedge vid_clk) begin
    vid_cycle++;
    in_history[vid_cycle % 8192] = {vid_vsync, vid_hsync, vid_de};
  end

  function automatic void fail(string text);
    errors++;
    if (errors <= 20) $display("ERROR panel: %s (t=%0t)", text, $realtime);
  endfunction

  function automatic void push(panel_line_exp line);
    if (judging || resume_at_vsync) expected.push_back(line);
  endfunction

  // Stop judging and drop what is in flight
  function automatic void suspend();
    judging = 0;
    resume_at_vsync = 0;
    expected.delete();
  endfunction

  function automatic void resume();
    expected.delete();
    resume_at_vsync = 1;
  endfunction

  // pnl_data is 0 outside DE in every cycle after the first reset, judged or not, except in test mode
  bit quiet_check = 0;
  int quiet_errors = 0;

  always @(negedge pnl_clk) begin
    if (quiet_check && !test_mode && !pnl_de && pnl_data !== 8'h00) begin
      quiet_errors++;
      if (quiet_errors <= 3) fail($sformatf("pnl_data %02h with pnl_de low", pnl_data));
      else errors++;
    end
  end

  // Output capture on the falling edge, half a period after launch
  bit [7:0] line_data [$];
  bit [1:0] line_field [$];
  logic de_q = 0;
  logic vsync_q = 0;
  longint rise_cycle;
  bit [2:0] out_timing;

  always @(negedge pnl_clk) begin
    if (resume_at_vsync && pnl_vsync && !vsync_q) begin
      judging = 1;
      resume_at_vsync = 0;
      line_data.delete();
      line_field.delete();
    end
    if (judging) begin
      if (delay > 0) begin
        out_timing = {pnl_vsync, pnl_hsync, pnl_de};
        if (out_timing !== in_history[(vid_cycle - delay) % 8192])
          fail($sformatf("panel timing %03b differs from the input %0d cycles earlier (%03b)",
                         out_timing, delay, in_history[(vid_cycle - delay) % 8192]));
      end
      if (pnl_de) begin
        if (!de_q) begin
          rise_cycle = vid_cycle;
          line_data.delete();
          line_field.delete();
        end
        line_data.push_back(pnl_data);
        line_field.push_back(pnl_field);
      end else if (de_q) begin
        end_of_line();
      end
    end
    de_q = pnl_de;
    vsync_q = pnl_vsync;
  end

  function automatic void end_of_line();
    panel_line_exp line;
    bit [7:0] codes [$];
    int bad;
    if (expected.size() == 0) begin
      fail($sformatf("panel line of %0d pixels with no input line behind it", line_data.size()));
      return;
    end
    line = expected.pop_front();
    if (delay < 0) begin
      delay = int'(rise_cycle - line.in_cycle);
      $display("panel: delay from input to panel timing is %0d vid_clk cycles", delay);
    end else if (rise_cycle - line.in_cycle != delay) begin
      fail($sformatf("line %0d left %0d cycles after its input, expected %0d",
                     line.y, rise_cycle - line.in_cycle, delay));
    end
    if (line_data.size() != line.pixels.size()) begin
      fail($sformatf("line %0d of field %0d: DE run of %0d pixels, expected %0d",
                     line.y, line.ctx.index, line_data.size(), line.pixels.size()));
      return;
    end
    model.panel_line(line.ctx, line.y, line.pixels, codes);
    bad = 0;
    foreach (codes[x]) begin
      if (line_field[x] != 2'(line.ctx.colour)) begin
        if (bad == 0) fail($sformatf("line %0d pixel %0d: pnl_field %0d, expected %0d",
                                     line.y, x, line_field[x], line.ctx.colour));
        bad++;
      end
      if (line_data[x] != codes[x]) begin
        if (bad == 0)
          fail($sformatf("field %0d colour %0d line %0d pixel %0d: code %0d, model %0d (input %06h, %s)",
                         line.ctx.index, line.ctx.colour, line.y, x, line_data[x], codes[x],
                         line.pixels[x], line.ctx.use_solution ? "solution" : "default backlight"));
        bad++;
      end
    end
    if (bad > 1) fail($sformatf("line %0d: %0d pixels wrong in all", line.y, bad));
    lines_checked++;
    pixels_checked += codes.size();
  endfunction

endmodule
