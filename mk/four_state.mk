# Four-state reset simulation

.PHONY: four-state

# Check the synthesized netlist, after showing each bad case fail
four-state: synth
	scripts/four_state.sh --cases $(SYNTH_NETLIST)
	scripts/four_state.sh $(SYNTH_NETLIST)
