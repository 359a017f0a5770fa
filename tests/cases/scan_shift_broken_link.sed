# Netlist with one scan link cut at the first lockup latch
# expect: length not found
# Tie the latch's D high, so that the rest of its chain shifts only ones
/ sg13g2_dllrq_1 scan_lockup_0 /,/);/ s/\.D([^)]*)/.D(1'b1)/
