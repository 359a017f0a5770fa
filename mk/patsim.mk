# Scan pattern simulation and fault injection

PATSIM_OUT ?= build/patsim
PATSIM_ATPG ?= build/atpg
PATSIM_NETLIST ?= $(BUILD)/6_final.v
PATSIM_CHAIN_REPORT ?= $(BUILD)/reports/scan_chains.txt
PATSIM_PATTERNS ?= $(PATSIM_ATPG)/patterns.txt
PATSIM_FAULTS ?= $(PATSIM_ATPG)/faults.txt
PATSIM_CI_NETLIST ?= $(PATSIM_ATPG)/ci/netlist.v
PATSIM_CI_CHAIN_REPORT ?= $(PATSIM_ATPG)/ci/scan_chains.txt
PATSIM_CI_PATTERNS ?= $(PATSIM_ATPG)/ci/patterns.txt
PATSIM_CI_FAULTS ?= $(PATSIM_ATPG)/ci/faults.txt
PATSIM_TAP_CI_NETLIST ?= $(PATSIM_ATPG)/tap_ci/netlist.v
PATSIM_TAP_CI_CHAIN_REPORT ?= $(PATSIM_ATPG)/tap_ci/scan_chains.txt
PATSIM_TAP_CI_PATTERNS ?= $(PATSIM_ATPG)/tap_ci/patterns.txt
PATSIM_TAP_CI_FAULTS ?= $(PATSIM_ATPG)/tap_ci/faults.txt
PATSIM_LIBERTY ?= $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
PATSIM_MACROS ?= $(KIT)/sg13g2_sram/lib
PATSIM_JOBS ?= 6
PATSIM_SEED ?= 1
PATSIM_TAP_FAULTS ?= 50
PATSIM_RANDOM_FILLS ?= 1
PATSIM_FAULT_IDS ?=

# Icarus runs this many patterns of the full set (the chain test and a random sample), at 16 to 30 cycles a second
PATSIM_ICARUS_PATTERNS ?= 600

PATSIM_KIT = --liberty $(PATSIM_LIBERTY) --macros $(PATSIM_MACROS) --jobs $(PATSIM_JOBS)
PATSIM_FULL = --netlist $(PATSIM_NETLIST) --chain-report $(PATSIM_CHAIN_REPORT) $(PATSIM_KIT)
PATSIM_SMALL = --netlist $(PATSIM_CI_NETLIST) --chain-report $(PATSIM_CI_CHAIN_REPORT) $(PATSIM_KIT)
PATSIM_TAP_SMALL = --netlist $(PATSIM_TAP_CI_NETLIST) --chain-report $(PATSIM_TAP_CI_CHAIN_REPORT) $(PATSIM_KIT)

PATSIM_INPUTS = @for file in $(1); do [ -f $$file ] || { echo "$@: FAIL no file $$file"; exit 1; }; done

.PHONY: pattern-sim fault-injection patsim-ci

# Every pattern and TAP block in Verilator, a sample of the patterns and every TAP block in Icarus
# About an hour on 6 cores for the r17 pattern set
pattern-sim:
	$(call PATSIM_INPUTS,$(PATSIM_PATTERNS) $(PATSIM_NETLIST) $(PATSIM_CHAIN_REPORT) $(PATSIM_LIBERTY))
	python3 scripts/patsim/pattern_sim.py --patterns $(PATSIM_PATTERNS) $(PATSIM_FULL) \
	  --icarus-patterns $(PATSIM_ICARUS_PATTERNS) --seed $(PATSIM_SEED) --out $(PATSIM_OUT)/full

# At least 100 scan-detected, 100 undetectable and 50 TAP-detected faults, each in Verilator in every fill
# Estimated at two hours on 10 cores for the r26 fault list in three fills, from samples (r26 took 54 minutes in one)
# PATSIM_FAULT_IDS (comma-separated fault ids) injects only those faults, for example a failing one
fault-injection:
	$(call PATSIM_INPUTS,$(PATSIM_PATTERNS) $(PATSIM_FAULTS) $(PATSIM_NETLIST) $(PATSIM_CHAIN_REPORT) $(PATSIM_LIBERTY))
	python3 scripts/patsim/fault_injection.py --patterns $(PATSIM_PATTERNS) --faults $(PATSIM_FAULTS) $(PATSIM_FULL) \
	  --tap-detected $(PATSIM_TAP_FAULTS) --random-fills $(PATSIM_RANDOM_FILLS) --seed $(PATSIM_SEED) \
	  $(if $(PATSIM_FAULT_IDS),--ids $(PATSIM_FAULT_IDS)) --out $(PATSIM_OUT)/faults

# The small cases of make atpg-ci, which must have run first
# The header_parser case runs in full with every bad input that needs no TAP. The TAP case runs the pattern
# simulation, the bad inputs that need TAP blocks and the fault injection.
patsim-ci:
	$(call PATSIM_INPUTS,$(PATSIM_CI_PATTERNS) $(PATSIM_CI_FAULTS) $(PATSIM_CI_NETLIST) $(PATSIM_CI_CHAIN_REPORT) $(PATSIM_LIBERTY))
	$(call PATSIM_INPUTS,$(PATSIM_TAP_CI_PATTERNS) $(PATSIM_TAP_CI_FAULTS) $(PATSIM_TAP_CI_NETLIST) $(PATSIM_TAP_CI_CHAIN_REPORT))
	python3 scripts/patsim/pattern_sim.py --patterns $(PATSIM_CI_PATTERNS) $(PATSIM_SMALL) \
	  --icarus-patterns all --out $(PATSIM_OUT)/ci/patterns
	python3 scripts/patsim/fault_injection.py --patterns $(PATSIM_CI_PATTERNS) --faults $(PATSIM_CI_FAULTS) $(PATSIM_SMALL) \
	  --seed $(PATSIM_SEED) --out $(PATSIM_OUT)/ci/faults
	python3 scripts/patsim/bad_inputs.py --patterns $(PATSIM_CI_PATTERNS) $(PATSIM_SMALL) --out $(PATSIM_OUT)/ci/cases
	python3 scripts/patsim/pattern_sim.py --patterns $(PATSIM_TAP_CI_PATTERNS) $(PATSIM_TAP_SMALL) \
	  --icarus-patterns all --out $(PATSIM_OUT)/tap_ci/patterns
	python3 scripts/patsim/bad_inputs.py --patterns $(PATSIM_TAP_CI_PATTERNS) $(PATSIM_TAP_SMALL) --only-tap \
	  --out $(PATSIM_OUT)/tap_ci/cases
	python3 scripts/patsim/fault_injection.py --patterns $(PATSIM_TAP_CI_PATTERNS) --faults $(PATSIM_TAP_CI_FAULTS) \
	  $(PATSIM_TAP_SMALL) --tap-detected $(PATSIM_TAP_FAULTS) --seed $(PATSIM_SEED) --out $(PATSIM_OUT)/tap_ci/faults
