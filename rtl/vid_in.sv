// Video input stage

module vid_in (
  input  logic        vid_clk,
  input  logic        vid_pix_rst_n,

  // Video pins
  input  logic [23:0] vid_data,
  input  logic        vid_de,
  input  logic        vid_hsync,
  input  logic        vid_vsync,

  // Words into the pixel FIFO
  output logic        fifo_wr_en,
  output logic [26:0] fifo_wr_data,

  // Input timing for the panel delay line
  output logic        in_de,
  output logic        in_hsync,
  output logic        in_vsync
);

  logic [23:0] data_q;
  logic        de_q;
  logic        hsync_q;
  logic        vsync_q;
  logic        vsync_prev;
  logic        vsync_rise;
  logic        armed;
  logic        de_accepted;
  logic        vsync_pending;
  logic        pixel_held;
  logic        pixel_first;
  logic [23:0] pixel_data;

  // Input registers
  always_ff @(posedge vid_clk or negedge vid_pix_rst_n) begin
    if (!vid_pix_rst_n) begin
      data_q <= '0;
      de_q <= 1'b0;
      hsync_q <= 1'b0;
      vsync_q <= 1'b0;
      vsync_prev <= 1'b0;
    end else begin
      data_q <= vid_data;
      de_q <= vid_de;
      hsync_q <= vid_hsync;
      vsync_q <= vid_vsync;
      vsync_prev <= vsync_q;
    end
  end

  // Discard input until the first VSYNC rise
  assign vsync_rise = vsync_q && !vsync_prev;
  assign de_accepted = de_q && (armed || vsync_rise);

  always_ff @(posedge vid_clk or negedge vid_pix_rst_n) begin
    if (!vid_pix_rst_n) begin
      armed <= 1'b0;
    end else if (vsync_rise) begin
      armed <= 1'b1;
    end
  end

  // Hold each pixel one cycle to learn whether it ends the line
  always_ff @(posedge vid_clk or negedge vid_pix_rst_n) begin
    if (!vid_pix_rst_n) begin
      pixel_held <= 1'b0;
      pixel_first <= 1'b0;
      pixel_data <= '0;
    end else begin
      pixel_held <= de_accepted;
      pixel_first <= de_accepted && !pixel_held;
      pixel_data <= data_q;
    end
  end

  // A VSYNC rise inside a DE run is written after the run, so word order holds
  always_ff @(posedge vid_clk or negedge vid_pix_rst_n) begin
    if (!vid_pix_rst_n) begin
      vsync_pending <= 1'b0;
    end else if (pixel_held && vsync_rise) begin
      vsync_pending <= 1'b1;
    end else if (!pixel_held) begin
      vsync_pending <= 1'b0;
    end
  end

  // Word format: [26] field start, [25] line first, [24] line last, [23:0] RGB
  always_comb begin
    if (pixel_held) begin
      fifo_wr_en = 1'b1;
      fifo_wr_data = {1'b0, pixel_first, !de_accepted, pixel_data};
    end else begin
      fifo_wr_en = vsync_rise || vsync_pending;
      fifo_wr_data = {3'b100, 24'd0};
    end
  end

  // Timing as accepted
  assign in_de = de_accepted;
  assign in_hsync = hsync_q;
  assign in_vsync = vsync_q;

endmodule
