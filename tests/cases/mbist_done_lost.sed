# Tie the controller's DONE flop to 0, so that only the time-out ends the poll
/u_mbist\.done\$_DFFE_PN0P_ /,/;/ s/\.D([^)]*)/.D(1'b0)/
