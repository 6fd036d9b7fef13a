// Test mode control and pad sharing

module test_ctrl (
  input  logic       test_mode,
  input  logic       scan_mode,
  input  logic       rst_n,
  input  logic       vid_de,
  input  logic [7:0] vid_data,
  input  logic [7:0] pnl_data_func,

  output logic       scan_active,
  output logic       scan_en,
  output logic       test_cg,
  output logic       reset_bypass,
  output logic       test_rst_n,
  output logic [7:0] scan_in,
  output logic [7:0] scan_out,
  output logic [7:0] pnl_data
);

  // scan_mode is a static level from the TAP, set before scan starts
  assign scan_active = test_mode && scan_mode;

  // Drive scan enable from a cell of its own: nothing reads it until the stitch joins every SE pin
  sg13g2_and2_1 u_scan_en (
    .A(scan_active),
    .B(vid_de),
    .X(scan_en)
  );
  assign test_cg = scan_active;

  // Bypass every reset synchronizer in scan
  assign reset_bypass = scan_active;
  assign test_rst_n = rst_n;

  // Chains of length zero until the stitch drives scan_out from each chain end
  assign scan_in = vid_data;

  for (genvar bit_index = 0; bit_index < 8; bit_index++) begin : g_pad_share
    test_ctrl_pad_mux u_pad_mux (
      .scan_active(scan_active),
      .scan_in    (scan_in[bit_index]),
      .function_in(pnl_data_func[bit_index]),
      .scan_out   (scan_out[bit_index]),
      .pad_out    (pnl_data[bit_index])
    );
  end

endmodule
