// 30 mA tri-state output pad model for simulation, from the cell's Liberty function:
// the pad follows c2p while c2p_en is high and is high impedance while it is low

module sg13g2_IOPadTriOut30mA (
  input  logic c2p,
  input  logic c2p_en,
  output wire  pad
);

  assign pad = c2p_en ? c2p : 1'bz;

endmodule
