# Leave the reset pin of the pnl_field[0] output flop unconnected
/u_pnl_out\.pnl_field\[0\]\$_DFFE_PN0P_ /,/;/ s/\.RESET_B([^)]*)/.RESET_B()/
