// SRAM core with one stuck cell, for MBIST fault runs

// The kit's core model is compiled under the name SRAM_1P_behavioral_bm_bist_kit (a renamed
// run-time copy), and this wrapper takes its place. The cell is stuck only in the instance whose
// path contains +stuck_macro=TEXT; +stuck_address=HEX, +stuck_bit=N and +stuck_value=0|1 place it.
module SRAM_1P_behavioral_bm_bist #(
  parameter P_DATA_WIDTH = 24,
  parameter P_ADDR_WIDTH = 14
) (
  input  wire [P_ADDR_WIDTH-1:0] A_ADDR,
  input  wire [P_DATA_WIDTH-1:0] A_DIN,
  input  wire [P_DATA_WIDTH-1:0] A_BM,
  input  wire                    A_MEN,
  input  wire                    A_WEN,
  input  wire                    A_REN,
  input  wire                    A_CLK,
  input  wire                    A_DLY,
  output wire [P_DATA_WIDTH-1:0] A_DOUT,
  input  wire                    A_BIST_EN,
  input  wire [P_ADDR_WIDTH-1:0] A_BIST_ADDR,
  input  wire [P_DATA_WIDTH-1:0] A_BIST_DIN,
  input  wire [P_DATA_WIDTH-1:0] A_BIST_BM,
  input  wire                    A_BIST_MEN,
  input  wire                    A_BIST_WEN,
  input  wire                    A_BIST_REN,
  input  wire                    A_BIST_CLK
);

  SRAM_1P_behavioral_bm_bist_kit #(
    .P_DATA_WIDTH(P_DATA_WIDTH),
    .P_ADDR_WIDTH(P_ADDR_WIDTH)
  ) u_kit (
    .A_ADDR     (A_ADDR),
    .A_DIN      (A_DIN),
    .A_BM       (A_BM),
    .A_MEN      (A_MEN),
    .A_WEN      (A_WEN),
    .A_REN      (A_REN),
    .A_CLK      (A_CLK),
    .A_DLY      (A_DLY),
    .A_DOUT     (A_DOUT),
    .A_BIST_EN  (A_BIST_EN),
    .A_BIST_ADDR(A_BIST_ADDR),
    .A_BIST_DIN (A_BIST_DIN),
    .A_BIST_BM  (A_BIST_BM),
    .A_BIST_MEN (A_BIST_MEN),
    .A_BIST_WEN (A_BIST_WEN),
    .A_BIST_REN (A_BIST_REN),
    .A_BIST_CLK (A_BIST_CLK)
  );

  wire clock = A_BIST_EN ? A_BIST_CLK : A_CLK;

  reg     selected = 1'b0;
  integer stuck_address = 0;
  integer stuck_bit = 0;
  integer stuck_value = 1;

  // Pick the faulty instance by its path
  function automatic bit path_contains(input string path, input string part);
    for (int index = 0; index + part.len() <= path.len(); index++) begin
      if (path.substr(index, index + part.len() - 1) == part) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  initial begin
    string part;
    if ($value$plusargs("stuck_macro=%s", part)) begin
      selected = path_contains($sformatf("%m"), part);
    end
    void'($value$plusargs("stuck_address=%h", stuck_address));
    void'($value$plusargs("stuck_bit=%d", stuck_bit));
    void'($value$plusargs("stuck_value=%d", stuck_value));
    if (selected) begin
      $display("sram: %m: cell 0x%03h bit %0d stuck at %0d", stuck_address, stuck_bit, stuck_value);
    end
  end

  // Force the cell back after every clock, so that no write can change it
  always @(negedge clock) begin
    if (selected) begin
      u_kit.memory[stuck_address][stuck_bit] = stuck_value[0];
    end
  end

endmodule
