// Panel output stage

module pnl_out #(
  parameter int DELAY = 28
) (
  // Pipeline side (clk)
  input  logic       clk,
  input  logic       pix_rst_n,
  input  logic       out_valid,
  input  logic [7:0] out_code,
  input  logic [1:0] out_field,
  output logic       panel_underflow,

  // Panel side (vid_clk)
  input  logic       vid_clk,
  input  logic       vid_pix_rst_n,
  input  logic       test_cg,
  input  logic       in_de,
  input  logic       in_hsync,
  input  logic       in_vsync,
  output logic       pnl_clk,
  output logic [7:0] pnl_data,
  output logic [1:0] pnl_field,
  output logic       pnl_de,
  output logic       pnl_hsync,
  output logic       pnl_vsync
);

  logic [DELAY-2:0] de_line;
  logic [DELAY-2:0] hsync_line;
  logic [DELAY-2:0] vsync_line;
  logic             line_de;
  logic             empty;
  logic [9:0]       head;
  logic             underflow;
  logic             underflow_toggle;
  logic             underflow_ack;
  logic             underflow_at_core;
  logic             underflow_seen;

  // Code and field words into vid_clk
  async_fifo #(
    .WIDTH    (10),
    .ADDR_BITS(5)
  ) u_fifo (
    .wr_clk  (clk),
    .wr_rst_n(pix_rst_n),
    .wr_en   (out_valid),
    .wr_data ({out_field, out_code}),
    .wr_full (),
    .rd_clk  (vid_clk),
    .rd_rst_n(vid_pix_rst_n),
    .rd_en   (line_de),
    .rd_empty(empty),
    .rd_data (head)
  );

  // Delay the input timing; the output registers add the last cycle
  always_ff @(posedge vid_clk or negedge vid_pix_rst_n) begin
    if (!vid_pix_rst_n) begin
      de_line <= '0;
      hsync_line <= '0;
      vsync_line <= '0;
    end else begin
      de_line <= {de_line[DELAY-3:0], in_de};
      hsync_line <= {hsync_line[DELAY-3:0], in_hsync};
      vsync_line <= {vsync_line[DELAY-3:0], in_vsync};
    end
  end

  assign line_de = de_line[DELAY-2];
  assign underflow = line_de && empty;

  // Output registers; one FIFO entry for each delayed DE cycle
  always_ff @(posedge vid_clk or negedge vid_pix_rst_n) begin
    if (!vid_pix_rst_n) begin
      pnl_data <= '0;
      pnl_field <= '0;
      pnl_de <= 1'b0;
      pnl_hsync <= 1'b0;
      pnl_vsync <= 1'b0;
    end else begin
      pnl_de <= line_de;
      pnl_hsync <= hsync_line[DELAY-2];
      pnl_vsync <= vsync_line[DELAY-2];
      if (line_de && !empty) begin
        pnl_data <= head[7:0];
        pnl_field <= head[9:8];
      end else begin
        pnl_data <= '0;
      end
    end
  end

  // Report underflow by toggle and acknowledge, merging those in flight
  always_ff @(posedge vid_clk or negedge vid_pix_rst_n) begin
    if (!vid_pix_rst_n) begin
      underflow_toggle <= 1'b0;
    end else if (underflow && (underflow_toggle == underflow_ack)) begin
      underflow_toggle <= !underflow_toggle;
    end
  end

  sync_bit u_underflow_sync (
    .clk     (clk),
    .rst_n   (pix_rst_n),
    .data_in (underflow_toggle),
    .data_out(underflow_at_core)
  );

  always_ff @(posedge clk or negedge pix_rst_n) begin
    if (!pix_rst_n) begin
      underflow_seen <= 1'b0;
      panel_underflow <= 1'b0;
    end else begin
      underflow_seen <= underflow_at_core;
      panel_underflow <= underflow_at_core != underflow_seen;
    end
  end

  sync_bit u_ack_sync (
    .clk     (vid_clk),
    .rst_n   (vid_pix_rst_n),
    .data_in (underflow_seen),
    .data_out(underflow_ack)
  );

  // Forward vid_clk through an always-open gate, in phase with the output registers
  clock_gate u_pnl_clock_gate (
    .clk        (vid_clk),
    .enable     (1'b1),
    .test_enable(test_cg),
    .gated_clk  (pnl_clk)
  );

endmodule
