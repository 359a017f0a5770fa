# Netlist with the first lockup latch built as a flip-flop
# expect: (+1), FAIL
# Swap the latch for a flip-flop on the same clock, which holds the bit for a whole cycle
/ sg13g2_dllrq_1 scan_lockup_0 /,/);/ {
  s/sg13g2_dllrq_1 scan_lockup_0 /sg13g2_dfrbpq_1 scan_lockup_0 /
  s/\.GATE_N(/.CLK(/
}
