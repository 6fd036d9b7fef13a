// Output pad wrapper

module pad_out #(
  parameter bit STRONG = 1'b0
) (
  input  logic core,
  output logic pad
);

  // Pick 30 mA for the outputs that need the fastest edge
  if (STRONG) begin : g_30ma
    (* keep *)
    sg13g2_IOPadOut30mA u_cell (
      .pad(pad),
      .c2p(core)
    );
  end else begin : g_16ma
    (* keep *)
    sg13g2_IOPadOut16mA u_cell (
      .pad(pad),
      .c2p(core)
    );
  end

endmodule
