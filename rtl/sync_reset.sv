// Reset synchronizer with test bypass

module sync_reset (
  input  logic clk,
  input  logic rst_n,
  input  logic test_bypass,
  input  logic test_rst_n,
  output logic rst_out_n
);

  logic stage1;
  logic stage2;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage1 <= 1'b0;
      stage2 <= 1'b0;
    end else begin
      stage1 <= 1'b1;
      stage2 <= stage1;
    end
  end

  // Take the reset straight from the pin in scan
  // Instantiate the mux, since a mapped one may add a term that lets the pin reach every reset
  sg13g2_mux2_1 u_bypass (
    .A0(stage2),
    .A1(test_rst_n),
    .S (test_bypass),
    .X (rst_out_n)
  );

endmodule
