// Pixel FIFO from vid_clk to clk

module pix_fifo (
  // Write side (vid_clk)
  input  logic        vid_clk,
  input  logic        vid_pix_rst_n,
  input  logic        wr_en,
  input  logic [26:0] wr_data,

  // Read side (clk), one word a cycle
  input  logic        clk,
  input  logic        pix_rst_n,
  output logic        rd_valid,
  output logic [26:0] rd_data
);

  logic        empty;
  logic [26:0] head;

  // Eight words cover the pointer round trip at 75 MHz in and 120 MHz out
  async_fifo #(
    .WIDTH    (27),
    .ADDR_BITS(3)
  ) u_fifo (
    .wr_clk  (vid_clk),
    .wr_rst_n(vid_pix_rst_n),
    .wr_en   (wr_en),
    .wr_data (wr_data),
    .wr_full (),
    .rd_clk  (clk),
    .rd_rst_n(pix_rst_n),
    .rd_en   (1'b1),
    .rd_empty(empty),
    .rd_data (head)
  );

  // Register the head word
  always_ff @(posedge clk or negedge pix_rst_n) begin
    if (!pix_rst_n) begin
      rd_valid <= 1'b0;
      rd_data <= '0;
    end else begin
      rd_valid <= !empty;
      rd_data <= head;
    end
  end

endmodule
