// Backlight compensation and panel encode

module compensate
  import tcon_pkg::*;
(
  input  logic        clk,
  input  logic        core_rst_n,
  input  logic        pix_rst_n,
  input  logic        test_cg,

  // Linear pixel stream from degamma
  input  logic        dg_valid,
  input  logic [15:0] dg_lin,
  input  logic [1:0]  dg_colour,
  input  logic        dg_in_grid,

  // Backlight from backlight, one cycle after dg_valid
  input  logic        bl_valid,
  input  logic [15:0] bl_value,

  // Panel stream to pnl_out
  output logic        out_valid,
  output logic [7:0]  out_code,
  output logic [1:0]  out_field,

  // Host table bus
  input  logic        host_req,
  input  logic [2:0]  host_table,
  input  logic        host_we,
  input  logic [9:0]  host_index,
  input  logic [63:0] host_wdata,
  output logic        host_ack,
  output logic [63:0] host_rdata,

  // MBIST: [0] recip, [1] panel
  input  bist_ctl_t   bist,
  output logic [1:0]  bist_err
);

  // Stage n holds the pixel n cycles after bl_valid
  localparam int STAGES = 9;

  logic [STAGES:0] valid;
  logic [STAGES:1] valid_q;
  logic [STAGES:0] in_grid;
  logic [1:0]      colour [STAGES+1];
  logic [15:0]     lin_in;
  logic [15:0]     lin [1:4];

  logic [4:0]      lead;
  logic [15:0]     normal;
  logic [8:0]      recip_index;
  logic [5:0]      recip_frac [3];
  logic [3:0]      shift [5];
  logic [4:0]      dark;
  logic [4:0]      lin_zero;
  logic [15:0]     recip;
  logic [21:0]     slope_product;
  logic [16:0]     recip_diff;
  logic [23:0]     part_low;
  logic [23:0]     part_high;
  logic [31:0]     product;
  logic [46:0]     scaled;
  logic [15:0]     tau_next;
  logic [15:0]     tau;
  logic [8:0]      panel_index;
  logic [7:0]      panel_frac [3];
  logic [7:0]      code_base;
  logic [7:0]      code_slope;
  logic [15:0]     code_product;
  logic [8:0]      code_sum;

  logic            recip_read;
  logic            panel_read;
  logic [31:0]     recip_dout;
  logic [63:0]     panel_dout;
  logic            host_recip;
  logic            host_panel;
  logic            host_go;
  logic            host_busy;
  logic [2:0]      host_stage;
  logic [2:0]      host_table_stage;
  logic [1:0]      host_panel_stage;

  // Move the pixel's side data along the stages
  always_ff @(posedge clk or negedge pix_rst_n) begin
    if (!pix_rst_n) begin
      valid_q <= '0;
    end else begin
      valid_q <= valid[STAGES-1:0];
    end
  end

  assign valid = {valid_q, bl_valid};

  always_ff @(posedge clk) begin
    in_grid[0] <= dg_in_grid;
    colour[0] <= dg_colour;
    lin_in <= dg_lin;
    for (int s = 1; s <= STAGES; s++) begin
      in_grid[s] <= in_grid[s-1];
      colour[s] <= colour[s-1];
    end
  end

  // Check that degamma and backlight stay one cycle apart
  property streams_aligned;
    @(posedge clk) disable iff (!pix_rst_n)
      bl_valid == $past(dg_valid);
  endproperty

  assert property (streams_aligned)
    else $error("compensate: backlight and linear streams out of step");

  // Normalize the backlight by its leading zeros
  always_comb begin
    lead = 5'd16;
    for (int b = 0; b < 16; b++) begin
      if (bl_value[b]) begin
        lead = 5'(15 - b);
      end
    end
  end

  assign normal = bl_value << lead[3:0];

  always_ff @(posedge clk) begin
    recip_index <= normal[14:6];
    recip_frac[0] <= normal[5:0];
    shift[0] <= lead[3:0];
    dark[0] <= bl_value == 16'd0;
    lin[1] <= lin_in;
    lin_zero[0] <= lin_in == 16'd0;
    for (int s = 1; s < 5; s++) begin
      shift[s] <= shift[s-1];
      dark[s] <= dark[s-1];
      lin_zero[s] <= lin_zero[s-1];
    end
    for (int s = 2; s < 5; s++) begin
      lin[s] <= lin[s-1];
    end
    recip_frac[1] <= recip_frac[0];
    recip_frac[2] <= recip_frac[1];
  end

  // Interpolate the reciprocal (stage 3 holds the RAM word)
  assign recip_read = valid[1] && in_grid[1];
  assign slope_product = recip_dout[31:16] * recip_frac[2];
  assign recip_diff = {1'b0, recip_dout[15:0]} - {1'b0, slope_product[21:6]};

  always_ff @(posedge clk) begin
    recip <= recip_diff[16] ? 16'd0 : recip_diff[15:0];
  end

  // Multiply the linear value by the reciprocal in two halves
  always_ff @(posedge clk) begin
    part_low <= lin[4] * recip[7:0];
    part_high <= lin[4] * recip[15:8];
  end

  assign product = {part_high, 8'd0} + 32'(part_low);
  assign scaled = 47'(product) << shift[4];

  always_comb begin
    if (dark[4]) begin
      tau_next = lin_zero[4] ? 16'd0 : 16'hFFFF;
    end else if (scaled[46:31] != 16'd0) begin
      tau_next = 16'hFFFF;
    end else begin
      tau_next = scaled[30:15];
    end
  end

  always_ff @(posedge clk) begin
    tau <= tau_next;
  end

  // Compand the panel index
  always_ff @(posedge clk) begin
    if (tau < 16'd4096) begin
      panel_index <= {2'b00, tau[11:5]};
      panel_frac[0] <= {tau[4:0], 3'b000};
    end else begin
      panel_index <= 9'd112 + {1'b0, tau[15:8]};
      panel_frac[0] <= tau[7:0];
    end
    panel_frac[1] <= panel_frac[0];
    panel_frac[2] <= panel_frac[1];
  end

  // Interpolate the panel code (stage 9 holds the RAM word)
  assign panel_read = valid[7] && in_grid[7];

  always_comb begin
    case (colour[9])
      2'd0:    {code_slope, code_base} = panel_dout[15:0];
      2'd1:    {code_slope, code_base} = panel_dout[31:16];
      2'd2:    {code_slope, code_base} = panel_dout[47:32];
      default: {code_slope, code_base} = panel_dout[63:48];
    endcase
  end

  assign code_product = code_slope * panel_frac[2];
  assign code_sum = {1'b0, code_base} + {1'b0, code_product[15:8]};

  always_ff @(posedge clk or negedge pix_rst_n) begin
    if (!pix_rst_n) begin
      out_valid <= 1'b0;
      out_code <= '0;
      out_field <= '0;
    end else begin
      out_valid <= valid[9];
      if (valid[9]) begin
        out_code <= !in_grid[9] ? 8'd0 : code_sum[8] ? 8'hFF : code_sum[7:0];
        out_field <= colour[9];
      end
    end
  end

  // Give the host a cycle its RAM is free
  assign host_recip = host_req && host_table == TABLE_RECIP && !recip_read;
  assign host_panel = host_req && host_table == TABLE_PANEL && !panel_read;
  assign host_go = (host_recip || host_panel) && !host_busy;

  sram_1p #(.WORDS(512), .BITS(32)) u_recip_ram (
    .clk     (clk),
    .rst_n   (core_rst_n),
    .test_cg (test_cg),
    .men     (recip_read || (host_go && host_recip)),
    .wen     (!recip_read && host_we),
    .ren     (recip_read || !host_we),
    .addr    (recip_read ? recip_index : host_index[8:0]),
    .din     (host_wdata[31:0]),
    .dout    (recip_dout),
    .bist    (bist),
    .bist_err(bist_err[0])
  );

  sram_1p #(.WORDS(512), .BITS(64)) u_panel_ram (
    .clk     (clk),
    .rst_n   (core_rst_n),
    .test_cg (test_cg),
    .men     (panel_read || (host_go && host_panel)),
    .wen     (!panel_read && host_we),
    .ren     (panel_read || !host_we),
    .addr    (panel_read ? panel_index : host_index[8:0]),
    .din     (host_wdata),
    .dout    (panel_dout),
    .bist    (bist),
    .bist_err(bist_err[1])
  );

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      host_busy <= 1'b0;
      host_stage <= '0;
      host_panel_stage <= '0;
    end else begin
      host_stage <= {host_stage[1:0], host_go};
      host_panel_stage <= {host_panel_stage[0], host_panel};
      if (host_go) begin
        host_busy <= 1'b1;
      end else if (host_stage[2]) begin
        host_busy <= 1'b0;
      end
    end
  end

  assign host_ack = host_stage[1];
  assign host_rdata = !host_stage[1] ? 64'd0
                    : host_panel_stage[1] ? panel_dout : {32'd0, recip_dout};

endmodule
