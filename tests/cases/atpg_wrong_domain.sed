# Put the first flip-flop of chain 0 in another clock domain
2s/ clk / core_clk /
