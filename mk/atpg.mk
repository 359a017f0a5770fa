# Stuck-at ATPG on the final netlist

.PHONY: atpg atpg-ci atpg-tools

ATPG_OUT ?= build/atpg
ATPG_NETLIST ?= $(BUILD)/6_final.v
ATPG_CHAIN_REPORT ?= $(BUILD)/reports/scan_chains.txt
ATPG_TOOLS ?= $(ATPG_OUT)/tools
ATPG_JOBS ?= 4
ATPG_CI := $(ATPG_OUT)/ci
ATPG_TAP_CI := $(ATPG_OUT)/tap_ci
ATPG_SPARE_CI := $(ATPG_OUT)/spare_ci
CARGO ?= cargo
QUAIGH_VERSION := 0.0.5
QUAIGH := $(ATPG_TOOLS)/bin/quaigh
CELL_TYP_LIB := $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib

# Install the pinned quaigh unless the build folder has it
atpg-tools:
	@CARGO=$(CARGO) ATPG_JOBS=$(ATPG_JOBS) scripts/atpg/install_quaigh.sh $(ATPG_TOOLS) $(QUAIGH_VERSION)

# Patterns, fault list and coverage report of the final netlist as it stands
atpg: atpg-tools
	QUAIGH=$(QUAIGH) ATPG_JOBS=$(ATPG_JOBS) scripts/atpg/run_atpg.sh $(ATPG_NETLIST) $(ATPG_CHAIN_REPORT) $(ATPG_OUT)

# Small scan cases from rtl/header_parser.sv, from it with spare cells, and from the TAP, then each check on its bad input
atpg-ci: atpg-tools
	@mkdir -p $(ATPG_CI) $(ATPG_SPARE_CI)
	@echo "atpg-ci: synthesis of header_parser into $(ATPG_CI)"
	SMALL_CASE_OUT=$(ATPG_CI) SMALL_CASE_LIB=$(CELL_TYP_LIB) yosys -q -l $(ATPG_CI)/synth.log -c scripts/atpg/small_case.tcl
	python3 scripts/atpg/small_case.py $(ATPG_CI)/synth.v --clock clk --output $(ATPG_CI)/netlist.v \
	  --report $(ATPG_CI)/scan_chains.txt
	QUAIGH=$(QUAIGH) ATPG_JOBS=$(ATPG_JOBS) ATPG_CHAIN_COUNT=2 ATPG_CLOCKS=clk ATPG_CONSTANTS=rst_n=1 ATPG_MACRO_LIBERTY= ATPG_TAP= \
	  scripts/atpg/run_atpg.sh $(ATPG_CI)/netlist.v $(ATPG_CI)/scan_chains.txt $(ATPG_CI)
	@echo "atpg-ci: header_parser with spare cells into $(ATPG_SPARE_CI)"
	python3 scripts/atpg/small_case.py $(ATPG_CI)/synth.v --clock clk --spares --output $(ATPG_SPARE_CI)/netlist.v \
	  --report $(ATPG_SPARE_CI)/scan_chains.txt
	QUAIGH=$(QUAIGH) ATPG_JOBS=$(ATPG_JOBS) ATPG_CHAIN_COUNT=2 ATPG_CLOCKS=clk ATPG_CONSTANTS=rst_n=1 ATPG_MACRO_LIBERTY= ATPG_TAP= \
	  scripts/atpg/run_atpg.sh $(ATPG_SPARE_CI)/netlist.v $(ATPG_SPARE_CI)/scan_chains.txt $(ATPG_SPARE_CI)
	@grep -E '^(Spare cells|Pattern sets|  (set|uncompacted|greedy cover|compacted) )' $(ATPG_SPARE_CI)/atpg_report.txt \
	  | sed 's/^/atpg-ci: /' && grep -q '^Spare cells: [1-9]' $(ATPG_SPARE_CI)/atpg_report.txt \
	  || { echo "atpg-ci: FAIL no spare cell line in $(ATPG_SPARE_CI)/atpg_report.txt"; exit 1; }
	scripts/atpg/cases.sh $(ATPG_CI) $(ATPG_CI)/netlist.v $(ATPG_CI)/scan_chains.txt $(ATPG_SPARE_CI)
	@mkdir -p $(ATPG_TAP_CI)
	@echo "atpg-ci: synthesis of the TAP case into $(ATPG_TAP_CI)"
	SMALL_CASE_OUT=$(ATPG_TAP_CI) SMALL_CASE_LIB=$(CELL_TYP_LIB) SMALL_CASE_TOP=tap_case \
	  SMALL_CASE_SOURCES="rtl/sync_2ff.sv rtl/jtag_tap.sv tests/cases/tap_case.sv" \
	  yosys -q -l $(ATPG_TAP_CI)/synth.log -c scripts/atpg/small_case.tcl
	python3 scripts/atpg/small_case.py $(ATPG_TAP_CI)/synth.v --clock clk --off-chain u_tap. \
	  --output $(ATPG_TAP_CI)/netlist.v --report $(ATPG_TAP_CI)/scan_chains.txt
	QUAIGH=$(QUAIGH) ATPG_JOBS=$(ATPG_JOBS) ATPG_CHAIN_COUNT=2 ATPG_CLOCKS=clk ATPG_MACRO_LIBERTY= \
	  ATPG_CONSTANTS="rst_n=1 trst_n=0 tck=0 tms=1" \
	  scripts/atpg/run_atpg.sh $(ATPG_TAP_CI)/netlist.v $(ATPG_TAP_CI)/scan_chains.txt $(ATPG_TAP_CI)
	scripts/atpg/tap_cases.sh $(ATPG_TAP_CI) $(ATPG_TAP_CI)/netlist.v $(ATPG_TAP_CI)/scan_chains.txt
