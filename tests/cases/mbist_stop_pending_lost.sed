# Tie the controller's stop flag to 0, so that a stopped run goes on to its end
/u_mbist\.stop_pending\$_DFFE_PN0P_ /,/;/ s/\.D([^)]*)/.D(1'b0)/
