# Netlist with the ring node's response_pending flag left without reset
# expect: FAIL ring_out_valid is x
# Tie the flip-flop's RESET_B high; its enable holds the unknown, and ring_out_valid follows it
/ \\u_ring\.response_pending\$_DFFE_PN0P_ /,/);/ s/\.RESET_B([^)]*)/.RESET_B(1'b1)/
