# Hand-off views

VIEWS ?= build/views
VIEW_NAME = $(VIEWS)/$(DESIGN_NAME)
VIEW_LOGS = $(VIEWS)/logs
VIEW_WORK = $(VIEWS)/check
VIEW_CORNERS := slow typ fast
VIEW_MODES := func bist shift capture
VIEW_TIMING := signoff/timing.toml
VIEW_POWER := signoff/galley_frc.toml
VIEW_SPEF := $(VIEW_NAME).spef $(VIEW_NAME)_slow.spef $(VIEW_NAME)_fast.spef
CAP_SCALE := $(shell sed -n 's/^set corner_cap_scale {\(.*\)}$$/\1/p' $(SETTINGS))

# Kit views of each corner
TYP_LIB := $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
MACRO_TYP_LIBS := $(foreach macro,$(MACROS),$(KIT)/sg13g2_sram/lib/$(macro)_typ_1p20V_25C.lib)
VIEW_LIBS_slow := $(SLOW_LIB) $(MACRO_SLOW_LIBS)
VIEW_LIBS_typ := $(TYP_LIB) $(MACRO_TYP_LIBS)
VIEW_LIBS_fast := $(FAST_LIB) $(MACRO_FAST_LIBS)

VIEW_FILES = $(VIEW_NAME).gds $(VIEW_NAME).lef $(VIEW_NAME).v $(VIEW_NAME)_pwr.v $(VIEW_SPEF) \
  $(foreach corner,$(VIEW_CORNERS),$(VIEW_NAME)_$(corner).lib) $(foreach mode,$(VIEW_MODES),$(VIEW_NAME)_$(mode).sdc) \
  $(VIEW_NAME)_spares.txt

# Tester views from mk/test_views.mk, when it is there
VIEW_TEST_TARGETS := $(if $(wildcard mk/test_views.mk),scan-def bist-svf scan-pattern-file)

# Run a step and report its time, or stop and name its log
VIEW_STEP = start=$$(date +%s); $(2) || { echo "views: FAIL: $(1), see $(3)"; exit 1; }; \
  echo "views: $(1) took $$(( $$(date +%s) - start )) s"

.PHONY: views views-check

views: views-check | $(VIEW_TEST_TARGETS)
	@ls -l $(VIEWS) | awk '$$1 ~ /^-/ {print "views: " $$NF ", " $$5 " bytes"}'
ifeq ($(VIEW_TEST_TARGETS),)
	@echo "views: NOT INCLUDED: scan DEF and BIST SVF, because mk/test_views.mk is absent"
endif

$(VIEWS) $(VIEW_LOGS) $(VIEW_WORK):
	@mkdir -p $@

# Copy the layout as the flow streamed it
$(VIEW_NAME).gds: $(BUILD)/6_final.gds | $(VIEWS)
	@$(call VIEW_STEP,GDS copy from $<,cp $< $@.tmp && mv $@.tmp $@,the messages above)

# Write the abstract and the netlists
$(VIEW_NAME).lef $(VIEW_NAME).v $(VIEW_NAME)_pwr.v &: $(BUILD)/6_final.odb scripts/views/abstract.tcl \
  scripts/views/abstract_lef.py | $(VIEW_LOGS)
	@echo "views: abstract LEF and netlists"
	@$(call VIEW_STEP,abstract and netlists,VIEWS=$(VIEWS) $(OPENROAD) -log $(VIEW_LOGS)/abstract.log \
	  scripts/views/abstract.tcl > /dev/null,$(VIEW_LOGS)/abstract.log)
	@$(call VIEW_STEP,LEF post-processing,$(PYTHON_EXE) scripts/views/abstract_lef.py --raw $(VIEW_NAME).raw.lef \
	  --def $(BUILD)/6_final.def --tech $(TECH_LEF) --out $(VIEW_NAME).lef,the messages above)
	@rm -f $(VIEW_NAME).raw.lef

# Write each corner's timing model in an OpenROAD session of its own
# With two corners loaded, write_timing_model gave the fast model the slow corner's clock-to-output delays.
$(VIEW_NAME)_%.lib: $(BUILD)/6_final.odb scripts/views/timing_model.tcl $(SDC_FILES) \
  $(foreach corner,$(VIEW_CORNERS),$(VIEW_LIBS_$(corner))) | $(VIEW_LOGS)
	@echo "views: timing model, $* corner"
	@$(call VIEW_STEP,$* timing model,VIEW_CORNER=$* VIEW_LIBS="$(VIEW_LIBS_$*)" VIEW_SDC=constraints/func.sdc VIEW_LIB=$@ \
	  $(OPENROAD) -log $(VIEW_LOGS)/timing_model_$*.log scripts/views/timing_model.tcl \
	  | grep --line-buffered -E '^(views|FAIL|Error)',$(VIEW_LOGS)/timing_model_$*.log)

# Copy the parasitics of the final stage, nominal and as sign-off scales them for the slow and fast corners
# The kit's rules hold one extraction model, so there is one nominal SPEF. Stop if the rules gain a model.
$(VIEW_SPEF) &: $(BUILD)/6_final.odb $(RCX_RULES) | $(VIEWS)
	@models=$$(grep -c '^DensityModel' $(RCX_RULES)); \
	if [ "$$models" != 1 ]; then \
	  echo "views: FAIL: $(RCX_RULES) holds $${models:-no} extraction models, the final SPEF model 0 only"; exit 1; \
	fi
	@$(call VIEW_STEP,SPEF copy from $(BUILD)/6_final.spef of model 0 and the only one of $(notdir $(RCX_RULES)),\
	  cp $(BUILD)/6_final.spef $(VIEW_NAME).spef.tmp && mv $(VIEW_NAME).spef.tmp $(VIEW_NAME).spef,the messages above)
	@for corner in slow fast; do \
	  $(call VIEW_STEP,$$corner SPEF copy from $(BUILD)/6_final_$$corner.spef,\
	    cp $(BUILD)/6_final_$$corner.spef $(VIEW_NAME)_$$corner.spef.tmp \
	    && mv $(VIEW_NAME)_$$corner.spef.tmp $(VIEW_NAME)_$$corner.spef,the messages above); \
	done

# List the spare cells for metal-only ECOs, with each flip-flop's chain and position
$(VIEW_NAME)_spares.txt: $(BUILD)/6_final.odb $(BUILD)/reports/scan_chains.txt scripts/views/spare_list.tcl | $(VIEW_LOGS)
	@$(call VIEW_STEP,spare cell list,VIEW_DB=$(BUILD)/6_final.odb VIEW_CHAINS=$(BUILD)/reports/scan_chains.txt VIEW_OUT=$@ \
	  $(OPENROAD) -log $(VIEW_LOGS)/spare_list.log scripts/views/spare_list.tcl | grep -E '^(views|FAIL)',$(VIEW_LOGS)/spare_list.log)

# Concatenate each sign-off mode's constraints
$(VIEW_NAME)_%.sdc: $(VIEW_TIMING) $(wildcard constraints/*.sdc) scripts/views/mode_sdc.py | $(VIEWS)
	@$(call VIEW_STEP,$* mode SDC,$(PYTHON_EXE) scripts/views/mode_sdc.py --timing $(VIEW_TIMING) --mode $* \
	  --expect $(VIEW_MODES) --out $@,the messages above)

# Check that each view opens in its tool, shown failing first on the bad cases
VIEW_CHECK_LEF = SIGNOFF_CONFIG=$(VIEW_POWER) VIEW_LEF=$(1) $(OPENROAD) -log $(VIEW_LOGS)/$(2).log scripts/views/check_lef.tcl
VIEW_CHECK_SPEF = $(PYTHON_EXE) scripts/views/check_views.py spef --nominal $(VIEW_NAME).spef \
  --corner slow=$(1)=$(word 2,$(CAP_SCALE)) --corner fast=$(VIEW_NAME)_fast.spef=$(word 4,$(CAP_SCALE))
VIEW_READ_SPEF = VIEW_NETLIST=$(VIEW_NAME).v VIEW_SPEF="$(1)" $(OPENROAD) -log $(VIEW_LOGS)/$(2).log scripts/views/check_spef.tcl
VIEW_CHECK_NETLIST = $(PYTHON_EXE) scripts/views/check_views.py netlist --gds $(VIEW_NAME).gds \
  $(foreach netlist,$(1),--netlist $(netlist))
views-check: $(VIEW_FILES) | $(VIEW_WORK)
	@echo "views-check: bad case tests/cases/views_lef_missing_pin.sed, which must fail"
	@sed -f tests/cases/views_lef_missing_pin.sed $(VIEW_NAME).lef > $(VIEW_WORK)/lef_missing_pin.lef
	@if $(call VIEW_CHECK_LEF,$(VIEW_WORK)/lef_missing_pin.lef,check_lef_missing_pin) > /dev/null; then \
	  echo "views-check: FAIL: the LEF with a pin missing passed"; exit 1; \
	fi; grep -q '^FAIL: pin tdo is missing' $(VIEW_LOGS)/check_lef_missing_pin.log \
	  || { echo "views-check: FAIL: the bad LEF failed for another reason, see $(VIEW_LOGS)/check_lef_missing_pin.log"; exit 1; }; \
	grep -E '^FAIL' $(VIEW_LOGS)/check_lef_missing_pin.log | sed 's/^/views-check: bad case: /'
	@echo "views-check: bad case tests/cases/views_netlist_unknown_cell.sed, which must fail"
	@sed -f tests/cases/views_netlist_unknown_cell.sed $(VIEW_NAME).v > $(VIEW_WORK)/netlist_unknown_cell.v
	@if $(call VIEW_CHECK_NETLIST,$(VIEW_WORK)/netlist_unknown_cell.v) > $(VIEW_LOGS)/check_netlist_unknown_cell.log; then \
	  echo "views-check: FAIL: the netlist with a cell the GDS lacks passed"; exit 1; \
	fi; grep -q 'sg13g2_or2_2, which the GDS lacks' $(VIEW_LOGS)/check_netlist_unknown_cell.log \
	  || { echo "views-check: FAIL: the bad netlist failed for another reason, see $(VIEW_LOGS)/check_netlist_unknown_cell.log"; exit 1; }; \
	grep -E '^FAIL' $(VIEW_LOGS)/check_netlist_unknown_cell.log | sed 's/^/views-check: bad case: /'
	@echo "views-check: LEF against the final database"
	@$(call VIEW_STEP,LEF check,$(call VIEW_CHECK_LEF,$(VIEW_NAME).lef,check_lef) \
	  | grep --line-buffered -E '^(views|FAIL|PASS|Error)',$(VIEW_LOGS)/check_lef.log)
	@echo "views-check: LEF and Liberty with the block as a macro"
	@$(call VIEW_STEP,macro check,VIEW_WORK=$(VIEW_WORK) VIEW_LEF=$(VIEW_NAME).lef VIEW_CORNERS="$(VIEW_CORNERS)" \
	  VIEW_LIBERTY="$(foreach corner,$(VIEW_CORNERS),$(VIEW_NAME)_$(corner).lib)" \
	  $(OPENROAD) -log $(VIEW_LOGS)/check_macro.log scripts/views/check_macro.tcl \
	  | grep --line-buffered -E '^(views|FAIL|PASS|Error)',$(VIEW_LOGS)/check_macro.log)
	@$(PYTHON_EXE) scripts/views/check_views.py corners --cell $(DESIGN_NAME) \
	  $(foreach corner,$(VIEW_CORNERS),--lib $(corner)=$(VIEW_NAME)_$(corner).lib)
	@echo "views-check: bad case tests/cases/views_spef_nominal_unit.sed, which must fail"
	@sed -f tests/cases/views_spef_nominal_unit.sed $(VIEW_NAME)_slow.spef > $(VIEW_WORK)/spef_nominal_unit.spef
	@if $(call VIEW_CHECK_SPEF,$(VIEW_WORK)/spef_nominal_unit.spef) > $(VIEW_LOGS)/check_spef_nominal_unit.log; then \
	  echo "views-check: FAIL: the slow SPEF with the nominal capacitance unit passed"; exit 1; \
	fi; grep -q "the slow corner's capacitance unit is 1.0 pF" $(VIEW_LOGS)/check_spef_nominal_unit.log \
	  || { echo "views-check: FAIL: the bad SPEF failed for another reason, see $(VIEW_LOGS)/check_spef_nominal_unit.log"; exit 1; }; \
	grep -E '^FAIL' $(VIEW_LOGS)/check_spef_nominal_unit.log | sed 's/^/views-check: bad case: /'
	@echo "views-check: bad case tests/cases/views_spef_nets_missing.sed, which must fail"
	@sed -f tests/cases/views_spef_nets_missing.sed $(VIEW_NAME).spef > $(VIEW_WORK)/spef_nets_missing.spef
	@if $(call VIEW_READ_SPEF,$(VIEW_WORK)/spef_nets_missing.spef,check_spef_nets_missing) > /dev/null; then \
	  echo "views-check: FAIL: the SPEF with nets missing passed"; exit 1; \
	fi; grep -q 'loaded drivers unannotated' $(VIEW_LOGS)/check_spef_nets_missing.log \
	  || { echo "views-check: FAIL: the bad SPEF failed for another reason, see $(VIEW_LOGS)/check_spef_nets_missing.log"; exit 1; }; \
	grep -E '^FAIL' $(VIEW_LOGS)/check_spef_nets_missing.log | cut -c 1-200 | sed 's/^/views-check: bad case: /'
	@echo "views-check: each corner's SPEF against the nominal one and the netlist"
	@$(call VIEW_CHECK_SPEF,$(VIEW_NAME)_slow.spef)
	@$(call VIEW_STEP,SPEF read-back,$(call VIEW_READ_SPEF,$(VIEW_SPEF),check_spef) \
	  | grep --line-buffered -E '^(views|FAIL|PASS|Error)',$(VIEW_LOGS)/check_spef.log)
	@echo "views-check: netlists against the GDS"
	@$(call VIEW_STEP,netlist check,$(call VIEW_CHECK_NETLIST,$(VIEW_NAME).v $(VIEW_NAME)_pwr.v),the messages above)
