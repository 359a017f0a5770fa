# Netlist with the fab_valid register left without reset
# expect: FAIL fab_valid is x at 2.000 ns, in reset before the first clock edge
# Tie the flip-flop's RESET_B high; its D is known in reset, so only the check before the first clock edge sees it
/ \\u_steering\.fab_valid\$_DFF_PN0_ /,/);/ s/\.RESET_B([^)]*)/.RESET_B(1'b1)/
