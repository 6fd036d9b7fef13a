# Tie the led_latch output flop to 0, so that the blank LED frame ends unlatched
/u_led_link\.led_latch\$_DFFE_PN0P_ /,/;/ s/\.D([^)]*)/.D(1'b0)/
