# GALLEY-FRC build

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DEFAULT_GOAL := place

BLOCK ?= galley_frc
DESIGN_JSON ?= design.json
THREADS ?= 4
EXCHANGES ?=

include flow/$(BLOCK)/config.mk

BUILD ?= build/flow/$(BLOCK)$(if $(EXCHANGES),-exchanges$(EXCHANGES))
LOGS := $(BUILD)/logs
SYNTH_NETLIST := $(BUILD)/1_synth.v
PLACED_ODB := $(BUILD)/5_place.odb
export BUILD DESIGN_JSON THREADS EXCHANGES

OPENROAD := openroad -exit -no_init -no_splash -threads $(THREADS)
PROGRESS := { grep --line-buffered -E '^(flow|synth|floorplan|io|pdn|spares|scan|clock|route|eco|final|check|report|FAIL)' || true; }
STAMP := flow/lib/stamp.sh
CONFIG := flow/$(BLOCK)/config.mk
SETUP := flow/lib/setup.tcl $(CONFIG) $(SETTINGS)

RTL_FILES := $(shell jq -r '.files[]' $(DESIGN_JSON))
RTL_INCLUDES := $(foreach dir,$(shell jq -r '.inc[]?' $(DESIGN_JSON)),$(wildcard $(dir)/*))
SDC_FILES := $(wildcard constraints/*.sdc) /opt/signoff/sdc.tcl

# Constraint files that the stages read, each with the files it sources
# The mode files are left out of the layout stamps, since only the reports, views and sign-off read them.
sdc_reads = $(sort $(1) $(foreach file,$(1),$(call sdc_reads,$(shell sed -n \
  -e 's|^ *source \[file join \$$constraints \([^]]*\)\] *$$|constraints/\1|p' -e 's|^ *source \(/[^ ]*\) *$$|\1|p' $(file)))))
FLOW_SDC_FILES := $(call sdc_reads,$(FLOW_SDC))
SCAN_SDC_FILES := $(call sdc_reads,$(FLOW_SDC) $(SCAN_SDC))
REPORT_SDC_FILES := $(call sdc_reads,$(foreach mode,$(REPORT_MODES),constraints/$(mode).sdc))

KIT_VIEWS := $(TECH_LEF) $(CELL_LEF) $(MACRO_LEFS) $(SLOW_LIB) $(MACRO_SLOW_LIBS)

.PHONY: synth floorplan pdn global-place spares place reports picture scan clock-tree global-route detail-route route-eco final signoff \
  ci-flow check-floorplan check-scan check-final clean-flow FORCE

synth: $(BUILD)/1_synth.v
floorplan: $(BUILD)/2_floorplan.odb
pdn: $(BUILD)/3_pdn.odb
global-place: $(BUILD)/4_gplace.odb
spares: $(BUILD)/4_spares.odb
place: $(BUILD)/5_place.odb reports picture
reports: $(foreach mode,$(REPORT_MODES),$(BUILD)/reports/timing_placed_$(mode).txt)
picture: $(BUILD)/$(BLOCK)_placed.png

$(LOGS):
	@mkdir -p $@

# Stamps: each holds the hashes of a stage's inputs and changes only with their content
$(BUILD)/1_synth.stamp: FORCE | $(LOGS)
	@$(STAMP) $@ $(DESIGN_JSON) $(RTL_FILES) $(RTL_INCLUDES) flow/lib/synth.tcl $(CONFIG) $(SLOW_LIB) $(MACRO_SLOW_LIBS) $(ABC_SCRIPT) \
	  -- "EXCHANGES=$(EXCHANGES)" "$$(yosys -V)"

$(BUILD)/2_floorplan.stamp: $(BUILD)/1_synth.v FORCE
	@$(STAMP) $@ $< flow/lib/floorplan.tcl $(SETUP) $(FLOORPLAN_TCL) $(IO_TCL) $(KIT_VIEWS) $(LAYER_RC) -- "$$(openroad -version)"

$(BUILD)/3_pdn.stamp: $(BUILD)/2_floorplan.odb FORCE
	@$(STAMP) $@ $< flow/lib/pdn.tcl $(SETUP) $(PDN_TCL) -- "$$(openroad -version)"

$(BUILD)/4_gplace.stamp: $(BUILD)/3_pdn.odb FORCE
	@$(STAMP) $@ $< flow/lib/global_place.tcl $(SETUP) $(FLOW_SDC_FILES) -- "$$(openroad -version)"

$(BUILD)/4_spares.stamp: $(BUILD)/4_gplace.odb FORCE
	@$(STAMP) $@ $< flow/lib/spares.tcl $(SETUP) -- "$$(openroad -version)"

$(BUILD)/5_place.stamp: $(BUILD)/4_spares.odb FORCE
	@$(STAMP) $@ $< flow/lib/detail_place.tcl $(SETUP) $(FLOW_SDC_FILES) -- "$$(openroad -version)"

$(BUILD)/6_report.stamp: $(BUILD)/5_place.odb FORCE
	@$(STAMP) $@ $< flow/lib/report.tcl $(SETUP) $(REPORT_SDC_FILES) -- "$$(openroad -version)"

$(BUILD)/6_picture.stamp: $(BUILD)/5_place.odb FORCE
	@$(STAMP) $@ $(BUILD)/5_place.def flow/lib/picture.py $(CONFIG)

# Stages
$(BUILD)/1_synth.v: $(BUILD)/1_synth.stamp
	@echo "flow: synthesis of $(BLOCK) from $(DESIGN_JSON)$(if $(EXCHANGES), with EXCHANGES = $(EXCHANGES))"
	@start=$$(date +%s); yosys -q -l $(LOGS)/1_synth.log -c flow/lib/synth.tcl | $(PROGRESS) \
	  || { echo "flow: FAIL: synthesis, see $(LOGS)/1_synth.log"; exit 1; }; \
	  echo "flow: synthesis took $$(( $$(date +%s) - start )) s"

$(BUILD)/2_floorplan.odb: $(BUILD)/2_floorplan.stamp
	@echo "flow: floorplan"
	@start=$$(date +%s); $(OPENROAD) -log $(LOGS)/2_floorplan.log flow/lib/floorplan.tcl | $(PROGRESS) \
	  || { echo "flow: FAIL: floorplan, see $(LOGS)/2_floorplan.log"; exit 1; }; \
	  echo "flow: floorplan took $$(( $$(date +%s) - start )) s"

$(BUILD)/3_pdn.odb: $(BUILD)/3_pdn.stamp
	@echo "flow: power grid"
	@start=$$(date +%s); $(OPENROAD) -log $(LOGS)/3_pdn.log flow/lib/pdn.tcl | $(PROGRESS) \
	  || { echo "flow: FAIL: power grid, see $(LOGS)/3_pdn.log"; exit 1; }; \
	  echo "flow: power grid took $$(( $$(date +%s) - start )) s"

$(BUILD)/4_gplace.odb: $(BUILD)/4_gplace.stamp
	@echo "flow: global placement"
	@start=$$(date +%s); $(OPENROAD) -log $(LOGS)/4_gplace.log flow/lib/global_place.tcl | $(PROGRESS) \
	  || { echo "flow: FAIL: global placement, see $(LOGS)/4_gplace.log"; exit 1; }; \
	  echo "flow: global placement took $$(( $$(date +%s) - start )) s"

$(BUILD)/4_spares.odb: $(BUILD)/4_spares.stamp
	@echo "flow: spare cells"
	@start=$$(date +%s); $(OPENROAD) -log $(LOGS)/4_spares.log flow/lib/spares.tcl | $(PROGRESS) \
	  || { echo "flow: FAIL: spare cells, see $(LOGS)/4_spares.log"; exit 1; }; \
	  echo "flow: spare cells took $$(( $$(date +%s) - start )) s"

$(BUILD)/5_place.odb: $(BUILD)/5_place.stamp
	@echo "flow: repair and detailed placement"
	@start=$$(date +%s); $(OPENROAD) -log $(LOGS)/5_place.log flow/lib/detail_place.tcl | $(PROGRESS) \
	  || { echo "flow: FAIL: detailed placement, see $(LOGS)/5_place.log"; exit 1; }; \
	  echo "flow: detailed placement took $$(( $$(date +%s) - start )) s"

$(BUILD)/5_place.def: $(BUILD)/5_place.odb

$(foreach mode,$(REPORT_MODES),$(BUILD)/reports/timing_placed_$(mode).txt): $(BUILD)/reports/timing_placed_%.txt: $(BUILD)/6_report.stamp
	@REPORT_MODE=$* $(OPENROAD) -log $(LOGS)/6_report_$*.log flow/lib/report.tcl | $(PROGRESS)

$(BUILD)/$(BLOCK)_placed.png: $(BUILD)/6_picture.stamp
	@echo "flow: picture of the placed layout"
	@$(PYTHON_EXE) flow/lib/picture.py $(BUILD)/5_place.def $@ 2> $(LOGS)/6_picture.log

# Stages after placement: scan, clock tree, global and detailed routing, and the final database and GDS
CORNER_VIEWS := $(KIT_VIEWS) $(FAST_LIB) $(MACRO_FAST_LIBS) $(LAYER_RC)
scan: $(BUILD)/5_scan.odb
clock-tree: $(BUILD)/6_cts.odb
global-route: $(BUILD)/6_groute.odb
detail-route: $(BUILD)/6_route.odb
route-eco: $(BUILD)/6_eco.odb
final: $(BUILD)/6_final.odb $(BUILD)/6_final.gds

$(BUILD)/5_scan.stamp: $(BUILD)/5_place.odb FORCE
	@$(STAMP) $@ $< flow/lib/scan.tcl $(SETUP) $(FLOW_SDC_FILES) -- "$$(openroad -version)"

$(BUILD)/6_cts.stamp: $(BUILD)/5_scan.odb FORCE
	@$(STAMP) $@ $< flow/lib/clock_tree.tcl $(CLOCK_TCL) $(SETUP) $(SCAN_SDC_FILES) $(CORNER_VIEWS) -- "$$(openroad -version)"

$(BUILD)/6_groute.stamp: $(BUILD)/6_cts.odb FORCE
	@$(STAMP) $@ $< flow/lib/global_route.tcl flow/lib/observe_taps.tcl flow/lib/macro_diodes.tcl $(ECO_TCL) $(SETUP) $(SCAN_SDC_FILES) $(CORNER_VIEWS) -- "$$(openroad -version)"

$(BUILD)/6_route.stamp: $(BUILD)/6_groute.odb FORCE
	@$(STAMP) $@ $< flow/lib/detail_route.tcl $(SETUP) $(SCAN_SDC_FILES) $(CORNER_VIEWS) -- "$$(openroad -version)"

$(BUILD)/6_eco.stamp: $(BUILD)/6_route.odb FORCE
	@$(STAMP) $@ $< flow/lib/extract.tcl flow/lib/route_eco.tcl flow/lib/eco_electrical.tcl flow/lib/macro_diodes.tcl $(SETUP) $(SCAN_SDC_FILES) $(CORNER_VIEWS) $(RCX_RULES) -- "$$(openroad -version)"

$(BUILD)/6_final.stamp: $(BUILD)/6_eco.odb FORCE
	@$(STAMP) $@ $< flow/lib/final.tcl flow/lib/extract.tcl flow/lib/final_report.tcl $(SETUP) $(SCAN_SDC_FILES) $(CORNER_VIEWS) $(RCX_RULES) -- "$$(openroad -version)"

$(BUILD)/6_gds.stamp: $(BUILD)/6_final.odb FORCE
	@$(STAMP) $@ $(BUILD)/6_final.def $(KLAYOUT_TECH) $(LAYER_MAP) $(GDS_FILES) -- "$$(klayout -v)"

$(BUILD)/5_scan.odb: $(BUILD)/5_scan.stamp
	@echo "flow: scan stitching and port buffers"
	@start=$$(date +%s); $(OPENROAD) -log $(LOGS)/5_scan.log flow/lib/scan.tcl | $(PROGRESS) \
	  || { echo "flow: FAIL: scan stitching, see $(LOGS)/5_scan.log"; exit 1; }; \
	  echo "flow: scan stitching took $$(( $$(date +%s) - start )) s"

$(BUILD)/6_cts.odb: $(BUILD)/6_cts.stamp
	@echo "flow: clock tree, timing and hold repair"
	@start=$$(date +%s); $(OPENROAD) -log $(LOGS)/6_cts.log flow/lib/clock_tree.tcl | $(PROGRESS) \
	  || { echo "flow: FAIL: clock tree, see $(LOGS)/6_cts.log"; exit 1; }; \
	  echo "flow: clock tree took $$(( $$(date +%s) - start )) s"

$(BUILD)/6_groute.odb: $(BUILD)/6_groute.stamp
	@echo "flow: global routing, repair and antennas"
	@start=$$(date +%s); $(OPENROAD) -log $(LOGS)/6_groute.log flow/lib/global_route.tcl | $(PROGRESS) \
	  || { echo "flow: FAIL: global routing, see $(LOGS)/6_groute.log"; exit 1; }; \
	  echo "flow: global routing took $$(( $$(date +%s) - start )) s"

$(BUILD)/6_route.odb: $(BUILD)/6_route.stamp
	@echo "flow: fill and detailed routing"
	@start=$$(date +%s); $(OPENROAD) -log $(LOGS)/6_route.log flow/lib/detail_route.tcl | $(PROGRESS) \
	  || { echo "flow: FAIL: detailed routing, see $(LOGS)/6_route.log"; exit 1; }; \
	  echo "flow: detailed routing took $$(( $$(date +%s) - start )) s"

# Repair rounds on the routed database, each from an extraction of the round before made in a session of its own;
# a round with nothing to repair leaves a .clean file and ends the loop
$(BUILD)/6_eco.odb: $(BUILD)/6_eco.stamp
	@echo "flow: timing ECO on the routed database"
	@start=$$(date +%s); rounds=$$(sed -n 's/^set eco_rounds \([0-9]*\).*/\1/p' $(SETTINGS)); in=6_route; \
	  [ -n "$$rounds" ] || { echo "flow: FAIL: no eco_rounds in $(SETTINGS)"; exit 1; }; \
	  rm -f $(BUILD)/6_eco_*; \
	  for round in $$(seq 1 $$rounds); do \
	    EXTRACT_STAGE=$$in $(OPENROAD) -log $(LOGS)/$${in}_extract.log flow/lib/extract.tcl | $(PROGRESS) \
	      || { echo "flow: FAIL: extraction of $$in, see $(LOGS)/$${in}_extract.log"; exit 1; }; \
	    ECO_IN=$$in ECO_OUT=6_eco_$$round ECO_ROUND=$$round $(OPENROAD) -log $(LOGS)/6_eco_$$round.log flow/lib/route_eco.tcl \
	      | $(PROGRESS) || { echo "flow: FAIL: timing ECO round $$round, see $(LOGS)/6_eco_$$round.log"; exit 1; }; \
	    if [ -e $(BUILD)/6_eco_$$round.clean ]; then break; fi; \
	    in=6_eco_$$round; \
	  done; \
	  cp $(BUILD)/$$in.odb $(BUILD)/6_eco.odb.tmp && mv $(BUILD)/6_eco.odb.tmp $(BUILD)/6_eco.odb; \
	  echo "flow: timing ECO took $$(( $$(date +%s) - start )) s, result of $$in"

$(BUILD)/6_final.odb: $(BUILD)/6_final.stamp
	@echo "flow: final database, netlist and extracted timing"
	@start=$$(date +%s); $(OPENROAD) -log $(LOGS)/6_final.log flow/lib/final.tcl | $(PROGRESS) \
	  || { echo "flow: FAIL: final database, see $(LOGS)/6_final.log"; exit 1; }; \
	  EXTRACT_STAGE=6_final $(OPENROAD) -log $(LOGS)/6_final_extract.log flow/lib/extract.tcl | $(PROGRESS) \
	  || { echo "flow: FAIL: extraction of the final database, see $(LOGS)/6_final_extract.log"; exit 1; }; \
	  $(OPENROAD) -log $(LOGS)/6_final_report.log flow/lib/final_report.tcl | $(PROGRESS) \
	  || { echo "flow: FAIL: final timing report, see $(LOGS)/6_final_report.log"; exit 1; }; \
	  echo "flow: final database took $$(( $$(date +%s) - start )) s"

$(BUILD)/6_final.def: $(BUILD)/6_final.odb

# Stream with the LEFs named by absolute path, because the kit's .lyt finds them from the DEF's folder
$(BUILD)/6_final.gds: $(BUILD)/6_gds.stamp
	@echo "flow: GDS"
	@sed 's|<lef-files></lef-files>|$(foreach lef,$(TECH_LEF) $(CELL_LEF) $(MACRO_LEFS),<lef-files>$(lef)</lef-files>)|' \
	  $(KLAYOUT_TECH) > $(BUILD)/klayout.lyt
	@start=$$(date +%s); klayout -zz -rd design_name=$(DESIGN_NAME) -rd in_def=$(BUILD)/6_final.def -rd in_files="$(GDS_FILES)" \
	  -rd seal_file= -rd out_file=$(BUILD)/6_final.part.gds -rd tech_file=$(BUILD)/klayout.lyt -rd layer_map=$(LAYER_MAP) \
	  -r $(FLOW_HOME)/util/def2stream.py > $(LOGS)/6_gds.log 2>&1 \
	  || { grep ERROR $(LOGS)/6_gds.log; echo "flow: FAIL: GDS, see $(LOGS)/6_gds.log"; exit 1; }; \
	  mv $(BUILD)/6_final.part.gds $@; \
	  echo "flow: GDS took $$(( $$(date +%s) - start )) s, $@"

# Floorplan and scan targets on the stitched database, chains included
check-scan: $(BUILD)/5_scan.odb
	@CHECK_DB=$< $(OPENROAD) -log $(LOGS)/check_scan.log scripts/check_floorplan.tcl | \
	  grep --line-buffered -E '^(floorplan: ([0-9]+ chains|spares)|FAIL|PASS|NOT CHECKED)'

# Sign-off: the flow to GDS, the project's own checks on the final design, then every check of the sign-off command
# A clean checkout starts with an empty build folder, so this rebuilds every stage; in a used one the content stamps
# redo only the stages whose inputs changed. An own check that fails does not stop the others or the sign-off run.
SIGNOFF_OUT ?= build/signoff/full
OWN_CHECKS := check-scan check-final four-state-final scan-shift bist-netlist utilization ir-drop-bist clock-report scan-enable strict-antenna
signoff:
	@$(MAKE) --no-print-directory final
	@failed=""; \
	for check in $(OWN_CHECKS); do \
	  echo "signoff: own check $$check"; \
	  $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; \
	done; \
	signoff run $(SIGNOFF_CONFIG) -j $(THREADS) --out $(SIGNOFF_OUT); status=$$?; \
	if [ -n "$$failed" ]; then echo "signoff: own checks failed:$$failed"; exit 1; fi; \
	echo "signoff: own checks passed: $(OWN_CHECKS)"; exit $$status

# Continuous integration: synthesis through global placement, then the constraint and layout checks
ci-flow: $(BUILD)/4_gplace.odb
	@start=$$(date +%s); \
	for sdc in $(FLOW_SDC) $(MODE_SDCS); do \
	  log=$(LOGS)/check_$$(basename $$sdc .sdc).log; \
	  CHECK_STAGE=4_gplace CHECK_SDC=$$sdc $(OPENROAD) -log $$log flow/lib/check_constraints.tcl > /dev/null \
	    || { grep -E '^FAIL' $$log; echo "ci-flow: FAIL: $$sdc, see $$log"; exit 1; }; \
	  if grep -E 'not found\.|no valid objects' $$log; then echo "ci-flow: FAIL: $$sdc names objects that do not exist"; exit 1; fi; \
	  echo "ci-flow: $$sdc: every endpoint constrained, every name and exception matched"; \
	done; \
	CHECK_STAGE=4_gplace $(OPENROAD) -log $(LOGS)/check_layout.log flow/lib/check_layout.tcl | $(PROGRESS) \
	  || { echo "ci-flow: FAIL: macro placement or supply connection, see $(LOGS)/check_layout.log"; exit 1; }; \
	echo "ci-flow: checks took $$(( $$(date +%s) - start )) s"; \
	echo "ci-flow: PASS; placed database $(BUILD)/4_gplace.odb"

# Floorplan, scan and spare targets, shown failing first on the bad cases
CHECK_DB ?= $(BUILD)/5_place.odb
CHECK_FLOORPLAN = $(OPENROAD) -log $(LOGS)/$(1).log scripts/check_floorplan.tcl > /dev/null
check-floorplan: $(CHECK_DB)
	@echo "check-floorplan: bad case tests/cases/floorplan_flipped_row.tcl, which must fail"
	@if CHECK_DB=$(CHECK_DB) SETTINGS=tests/cases/floorplan_flipped_row.tcl $(call CHECK_FLOORPLAN,check_floorplan_row); then \
	  echo "check-floorplan: FAIL: the flipped row passed"; exit 1; \
	fi; grep -E '^FAIL' $(LOGS)/check_floorplan_row.log | sed 's/^/check-floorplan: bad case: /'
	@echo "check-floorplan: bad case tests/cases/floorplan_unbalanced_chains.tcl, which must fail"
	@CHECK_DB=$(CHECK_DB) CASE_DB=$(BUILD)/floorplan_chains_case.odb $(OPENROAD) -log $(LOGS)/floorplan_chains_case.log \
	  tests/cases/floorplan_unbalanced_chains.tcl > /dev/null; status=$$?; \
	if [ $$status -eq 2 ]; then \
	  echo "check-floorplan: bad chain case NOT RUN: $$(grep -h '^case:' $(LOGS)/floorplan_chains_case.log | cut -d' ' -f2-)"; \
	elif [ $$status -ne 0 ]; then \
	  echo "check-floorplan: FAIL: the bad chain case could not be built, see $(LOGS)/floorplan_chains_case.log"; exit 1; \
	elif CHECK_DB=$(BUILD)/floorplan_chains_case.odb $(call CHECK_FLOORPLAN,check_floorplan_chains); then \
	  echo "check-floorplan: FAIL: the unbalanced chains passed"; exit 1; \
	else \
	  grep -E '^FAIL' $(LOGS)/check_floorplan_chains.log | sed 's/^/check-floorplan: bad case: /'; \
	fi
	@for case in spare_cluster_removed spare_loaded; do \
	  echo "check-floorplan: bad case tests/cases/floorplan_$$case.tcl, which must fail"; \
	  CHECK_DB=$(CHECK_DB) CASE_DB=$(BUILD)/floorplan_$${case}.odb $(OPENROAD) -log $(LOGS)/floorplan_$${case}_case.log \
	    tests/cases/floorplan_$$case.tcl > /dev/null \
	    || { echo "check-floorplan: FAIL: the case could not be built, see $(LOGS)/floorplan_$${case}_case.log"; exit 1; }; \
	  if CHECK_DB=$(BUILD)/floorplan_$${case}.odb $(call CHECK_FLOORPLAN,check_floorplan_$$case); then \
	    echo "check-floorplan: FAIL: the case passed"; exit 1; \
	  fi; \
	  grep -E '^FAIL' $(LOGS)/check_floorplan_$$case.log | sed 's/^/check-floorplan: bad case: /'; \
	done
	@CHECK_DB=$(CHECK_DB) $(OPENROAD) -log $(LOGS)/check_floorplan.log scripts/check_floorplan.tcl | \
	  grep --line-buffered -E '^(floorplan|FAIL|PASS|NOT CHECKED)'

# The same targets on the final database: cells, chains and spares; its wiring is sign-off's
check-final: $(BUILD)/6_final.odb
	@CHECK_DB=$< CHECK_ROUTED=1 $(OPENROAD) -log $(LOGS)/check_final.log scripts/check_floorplan.tcl | \
	  grep --line-buffered -E '^(floorplan: ([0-9]+ chains|spares)|FAIL|PASS|NOT CHECKED)'

clean-flow:
	rm -rf $(BUILD)

FORCE:

# Targets kept in their own files: bench, model, sign-off
-include mk/*.mk
