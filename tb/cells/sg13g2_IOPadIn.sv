// Input pad model for simulation

module sg13g2_IOPadIn (
  input  logic pad,
  output logic p2c
);

  assign p2c = pad;

endmodule
