// Single-port SRAM wrapper with MBIST collar

module sram_1p
  import tcon_pkg::*;
#(
  parameter int WORDS = 512,
  parameter int BITS = 16,
  localparam int ABITS = $clog2(WORDS)
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             test_cg,

  // Function port
  input  logic             men,
  input  logic             wen,
  input  logic             ren,
  input  logic [ABITS-1:0] addr,
  input  logic [BITS-1:0]  din,
  output logic [BITS-1:0]  dout,

  // MBIST
  input  bist_ctl_t        bist,
  output logic             bist_err
);

  logic            macro_clk;
  logic            bist_in_range;
  logic            bist_men;
  logic [BITS-1:0] macro_dout;
  logic            compare_in_range;
  logic [BITS-1:0] expected;

  // Keep the 256-word macro out of the upper half of the March
  assign bist_in_range = (WORDS == 512) || !bist.addr[8];
  assign bist_men = bist.mode && bist.men && bist_in_range;

  // Open the macro clock for any access on either port
  clock_gate u_clock_gate (
    .clk        (clk),
    .enable     (men || bist_men),
    .test_enable(test_cg),
    .gated_clk  (macro_clk)
  );

  // Macro by size; clock and BIST clock are one net
  if (WORDS == 256 && BITS == 48) begin : g_256x48
    RM_IHPSG13_1P_256x48_c2_bm_bist u_macro (
      .A_CLK(macro_clk), .A_MEN(men), .A_WEN(wen), .A_REN(ren), .A_ADDR(addr), .A_DIN(din),
      .A_DLY(1'b1), .A_DOUT(macro_dout), .A_BM({BITS{1'b1}}),
      .A_BIST_CLK(macro_clk), .A_BIST_EN(bist.mode), .A_BIST_MEN(bist_men),
      .A_BIST_WEN(bist.wen), .A_BIST_REN(bist.ren), .A_BIST_ADDR(bist.addr[ABITS-1:0]),
      .A_BIST_DIN({BITS{bist.data}}), .A_BIST_BM({BITS{1'b1}})
    );
  end else if (WORDS == 512 && BITS == 16) begin : g_512x16
    RM_IHPSG13_1P_512x16_c2_bm_bist u_macro (
      .A_CLK(macro_clk), .A_MEN(men), .A_WEN(wen), .A_REN(ren), .A_ADDR(addr), .A_DIN(din),
      .A_DLY(1'b1), .A_DOUT(macro_dout), .A_BM({BITS{1'b1}}),
      .A_BIST_CLK(macro_clk), .A_BIST_EN(bist.mode), .A_BIST_MEN(bist_men),
      .A_BIST_WEN(bist.wen), .A_BIST_REN(bist.ren), .A_BIST_ADDR(bist.addr[ABITS-1:0]),
      .A_BIST_DIN({BITS{bist.data}}), .A_BIST_BM({BITS{1'b1}})
    );
  end else if (WORDS == 512 && BITS == 32) begin : g_512x32
    RM_IHPSG13_1P_512x32_c2_bm_bist u_macro (
      .A_CLK(macro_clk), .A_MEN(men), .A_WEN(wen), .A_REN(ren), .A_ADDR(addr), .A_DIN(din),
      .A_DLY(1'b1), .A_DOUT(macro_dout), .A_BM({BITS{1'b1}}),
      .A_BIST_CLK(macro_clk), .A_BIST_EN(bist.mode), .A_BIST_MEN(bist_men),
      .A_BIST_WEN(bist.wen), .A_BIST_REN(bist.ren), .A_BIST_ADDR(bist.addr[ABITS-1:0]),
      .A_BIST_DIN({BITS{bist.data}}), .A_BIST_BM({BITS{1'b1}})
    );
  end else begin : g_512x64
    RM_IHPSG13_1P_512x64_c2_bm_bist u_macro (
      .A_CLK(macro_clk), .A_MEN(men), .A_WEN(wen), .A_REN(ren), .A_ADDR(addr), .A_DIN(din),
      .A_DLY(1'b1), .A_DOUT(macro_dout), .A_BM({BITS{1'b1}}),
      .A_BIST_CLK(macro_clk), .A_BIST_EN(bist.mode), .A_BIST_MEN(bist_men),
      .A_BIST_WEN(bist.wen), .A_BIST_REN(bist.ren), .A_BIST_ADDR(bist.addr[ABITS-1:0]),
      .A_BIST_DIN({BITS{bist.data}}), .A_BIST_BM({BITS{1'b1}})
    );
  end

  // Register read data at the macro pins
  always_ff @(posedge clk) begin
    dout <= macro_dout;
  end

  // Compare March reads
  assign compare_in_range = (WORDS == 512) || !bist.compare_addr[8];
  assign expected = {BITS{bist.expect_bit}};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_err <= 1'b0;
    end else begin
      bist_err <= bist.compare && compare_in_range && (dout != expected);
    end
  end

  // Check that A_BIST_EN moves only with the macro idle on both sides
  property bist_switch_idle;
    @(posedge clk) disable iff (!rst_n)
      (bist.mode != $past(bist.mode)) |-> !(men || bist_men || $past(men) || $past(bist_men));
  endproperty

  assert property (bist_switch_idle)
    else $error("sram_1p: A_BIST_EN changed next to an access");

endmodule
