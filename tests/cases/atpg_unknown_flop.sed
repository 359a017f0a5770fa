# Name a flip-flop in the chain report that the netlist does not have
2s/[^ ]*$/missing_flop/
