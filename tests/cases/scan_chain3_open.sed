# Leave the scan input of chain 3's head flop unconnected
/u_pnl_out\.u_fifo\.rd_gray\[5\]\$_DFFE_PN0P_ /,/;/ s/\.SCD([^)]*)/.SCD()/
