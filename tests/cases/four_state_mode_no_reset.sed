# Netlist with the core mode register's bit 1 left without reset
# expect: FAIL fab_ready is x
# Tie the flip-flop's RESET_B high, so that the mode and fab_ready stay unknown after reset
/ \\u_decision\.u_mode\.mode\[1\]\$_DFF_PN0_ /,/);/ s/\.RESET_B([^)]*)/.RESET_B(1'b1)/
