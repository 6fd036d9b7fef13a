// Degamma lookup

module degamma
  import tcon_pkg::*;
(
  input  logic        clk,
  input  logic        core_rst_n,
  input  logic        pix_rst_n,
  input  logic        test_cg,

  // Pixel stream from frame_ctrl
  input  logic        px_valid,
  input  logic [7:0]  px_code,
  input  logic [1:0]  px_colour,
  input  logic        px_parity,
  input  logic        px_in_grid,
  input  logic [3:0]  px_zc,
  input  logic [6:0]  px_ux,
  input  logic [2:0]  px_zr,
  input  logic [6:0]  px_uy,
  input  logic        px_line_last,
  input  logic        px_zone_last,
  input  logic        px_row_last,

  // Linear pixel stream, three cycles after px_valid
  output logic        dg_valid,
  output logic [15:0] dg_lin,
  output logic [1:0]  dg_colour,
  output logic        dg_parity,
  output logic        dg_in_grid,
  output logic [3:0]  dg_zc,
  output logic [6:0]  dg_ux,
  output logic [2:0]  dg_zr,
  output logic [6:0]  dg_uy,
  output logic        dg_line_last,
  output logic        dg_zone_last,
  output logic        dg_row_last,

  // Host table bus
  input  logic        host_req,
  input  logic [2:0]  host_table,
  input  logic        host_we,
  input  logic [9:0]  host_index,
  input  logic [63:0] host_wdata,
  output logic        host_ack,
  output logic [63:0] host_rdata,

  // MBIST
  input  bist_ctl_t   bist,
  output logic        bist_err
);

  localparam int SIDE = 2 + 1 + 1 + 4 + 7 + 3 + 7 + 1 + 1 + 1;

  logic            pixel_read;
  logic            host_go;
  logic            host_busy;
  logic [2:0]      host_stage;
  logic            ram_men;
  logic            ram_wen;
  logic [7:0]      ram_addr;
  logic [47:0]     ram_dout;
  logic [1:0]      valid_pipe;
  logic [SIDE-1:0] side_pipe [2];
  logic [15:0]     lin;

  // Give the pipeline the RAM first, the host any free cycle
  assign pixel_read = px_valid && px_in_grid;
  assign host_go = host_req && host_table == TABLE_DEGAMMA && !host_busy && !pixel_read;

  assign ram_men = pixel_read || host_go;
  assign ram_wen = host_go && host_we;
  assign ram_addr = pixel_read ? px_code : host_index[7:0];

  sram_1p #(.WORDS(256), .BITS(48)) u_degamma_ram (
    .clk     (clk),
    .rst_n   (core_rst_n),
    .test_cg (test_cg),
    .men     (ram_men),
    .wen     (ram_wen),
    .ren     (ram_men && !ram_wen),
    .addr    (ram_addr),
    .din     (host_wdata[47:0]),
    .dout    (ram_dout),
    .bist    (bist),
    .bist_err(bist_err)
  );

  // Acknowledge two cycles after the access, then hold off one cycle
  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      host_busy <= 1'b0;
      host_stage <= '0;
    end else begin
      host_stage <= {host_stage[1:0], host_go};
      if (host_go) begin
        host_busy <= 1'b1;
      end else if (host_stage[2]) begin
        host_busy <= 1'b0;
      end
    end
  end

  assign host_ack = host_stage[1];
  assign host_rdata = host_stage[1] ? {16'h0, ram_dout} : '0;

  // Carry the pixel coordinates beside the RAM read
  always_ff @(posedge clk or negedge pix_rst_n) begin
    if (!pix_rst_n) begin
      valid_pipe <= '0;
      dg_valid <= 1'b0;
    end else begin
      valid_pipe <= {valid_pipe[0], px_valid};
      dg_valid <= valid_pipe[1];
    end
  end

  always_ff @(posedge clk) begin
    side_pipe[0] <= {px_colour, px_parity, px_in_grid, px_zc, px_ux, px_zr, px_uy, px_line_last,
                     px_zone_last, px_row_last};
    side_pipe[1] <= side_pipe[0];
    {dg_colour, dg_parity, dg_in_grid, dg_zc, dg_ux, dg_zr, dg_uy, dg_line_last, dg_zone_last,
     dg_row_last} <= side_pipe[1];
  end

  // Select the field colour's linear value
  always_comb begin
    case (side_pipe[1][SIDE-1 -: 2])
      2'd0:    lin = ram_dout[15:0];
      2'd1:    lin = ram_dout[31:16];
      2'd2:    lin = ram_dout[47:32];
      default: lin = '0;
    endcase
  end

  always_ff @(posedge clk) begin
    dg_lin <= lin;
  end

endmodule
