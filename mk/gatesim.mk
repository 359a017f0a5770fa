# Gate-level scan shift and memory BIST simulations

.PHONY: scan-shift bist-netlist

NETLIST ?= $(BUILD)/6_final.v
CHAIN_REPORT ?= $(BUILD)/reports/scan_chains.txt

# Take the final netlist from the final stage
$(BUILD)/6_final.v: $(BUILD)/6_final.odb

# Shift every chain, after showing each broken netlist fail
scan-shift: $(NETLIST)
	scripts/scan_shift.sh --cases $(NETLIST) $(CHAIN_REPORT)
	scripts/scan_shift.sh $(NETLIST) $(CHAIN_REPORT)

# Run memory BIST through the TAP, after showing each planted fault reported
bist-netlist: $(NETLIST)
	scripts/bist_netlist.sh --cases $(NETLIST)
	scripts/bist_netlist.sh $(NETLIST)
