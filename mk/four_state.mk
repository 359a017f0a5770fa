# Four-state reset simulation

.PHONY: four-state four-state-final

# Check the synthesized netlist, after showing each bad case fail
four-state: synth
	scripts/four_state.sh --cases $(SYNTH_NETLIST)
	scripts/four_state.sh $(SYNTH_NETLIST)

# Check the final netlist the same way
four-state-final: $(BUILD)/6_final.v
	scripts/four_state.sh $(BUILD)/6_final.v
