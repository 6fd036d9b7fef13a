// IOVdd pad model for simulation

module sg13g2_IOPadIOVdd ();
endmodule
