# Scan definition and memory BIST sequence for the tester

.PHONY: scan-def bist-svf scan-pattern-file scan-patterns

VIEWS ?= build/views
FINAL_ODB ?= $(BUILD)/6_final.odb
CHAIN_REPORT ?= $(BUILD)/reports/scan_chains.txt

# Trace the chains in the final database and compare them with the scan stage's report
# The database is taken as it stands (make final writes it), for the same reason as the netlist of bist-netlist.
scan-def:
	@mkdir -p $(VIEWS)
	@SCAN_DB=$(FINAL_ODB) SCAN_REPORT=$(CHAIN_REPORT) SCAN_DEF=$(VIEWS)/$(BLOCK)_scan.txt \
	  SCAN_SUMMARY=$(VIEWS)/$(BLOCK)_scan_summary.rst \
	  openroad -exit -no_init -no_splash -threads 1 -log $(VIEWS)/scan_def.log scripts/scan_def.tcl | \
	  grep --line-buffered -E '^scan-def: (FAIL|PASS|wrote)'; \
	  grep -q '^scan-def: PASS' $(VIEWS)/scan_def.log

# Write the memory BIST sequence from the TAP's RTL
bist-svf: $(VIEWS)/$(BLOCK)_bist.svf

$(VIEWS)/$(BLOCK)_bist.svf: scripts/bist_svf.py rtl/jtag_tap.sv rtl/galley_pkg.sv
	@python3 scripts/bist_svf.py write $@

# Copy the stuck-at patterns that make atpg writes from the final netlist
scan-pattern-file: atpg
	@mkdir -p $(VIEWS)
	@cp $(ATPG_OUT)/patterns.txt $(VIEWS)/$(BLOCK)_patterns.txt
	@cp $(ATPG_OUT)/atpg_report.txt $(VIEWS)/$(BLOCK)_atpg_report.txt
	@echo "scan-pattern-file: wrote $(VIEWS)/$(BLOCK)_patterns.txt and $(VIEWS)/$(BLOCK)_atpg_report.txt"

# Build the patterns and the coverage report, then simulate every pattern and inject faults at pins
scan-patterns: atpg
	@$(MAKE) --no-print-directory pattern-sim
	@$(MAKE) --no-print-directory fault-injection
