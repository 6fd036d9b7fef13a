// Tri-state output pad wrapper

module pad_tri_out (
  input  logic core,
  input  logic enable,
  output wire  pad
);

  // 30 mA, as for the other outputs that need the fastest edge; high impedance while enable is low
  (* keep *)
  sg13g2_IOPadTriOut30mA u_cell (
    .pad   (pad),
    .c2p   (core),
    .c2p_en(enable)
  );

endmodule
