// Panel pad shared with a scan output

module test_ctrl_pad_mux (
  input  logic scan_active,
  input  logic scan_in,
  input  logic function_in,
  output logic scan_out,
  output logic pad_out
);

  // Drive scan_out from a cell of its own, so that the stitch can move its input to the chain end
  sg13g2_buf_1 u_scan_out (
    .A(scan_in),
    .X(scan_out)
  );

  // Instantiate the pad mux so that it stays one recognisable cell
  sg13g2_mux2_1 u_pad_mux (
    .A0(function_in),
    .A1(scan_out),
    .S (scan_active),
    .X (pad_out)
  );

endmodule
