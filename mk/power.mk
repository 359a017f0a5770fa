# Utilization and IR drop targets

POWER_BUILD ?= build/power
POWER_DB ?= $(BUILD)/6_final.odb
POWER_THREADS ?= 4
UTILIZATION_CASE := tests/cases/utilization_impossible_target.tcl
IR_DROP_CASE := tests/cases/ir_drop_clock_only.vcd
POWER_OPENROAD := openroad -exit -no_init -no_splash -threads $(POWER_THREADS)

.PHONY: utilization ir-drop-bist

# Measure the utilization of the routed design, after showing the check fail on an impossible target
utilization:
	@mkdir -p $(POWER_BUILD)
	@echo "utilization: bad case $(UTILIZATION_CASE), which must fail"
	@expect=$$(sed -n 's/^# expect: //p' $(UTILIZATION_CASE)); \
	[ -n "$$expect" ] || { echo "utilization: FAIL: $(UTILIZATION_CASE) has no '# expect:' line"; exit 1; }; \
	if CHECK_DB=$(POWER_DB) SETTINGS=$(UTILIZATION_CASE) $(POWER_OPENROAD) -log $(POWER_BUILD)/utilization_case.log \
	  scripts/utilization.tcl > /dev/null; then \
	  echo "utilization: FAIL: the bad case passed, see $(POWER_BUILD)/utilization_case.log"; exit 1; \
	fi; \
	if grep -qF -- "$$expect" $(POWER_BUILD)/utilization_case.log; then \
	  grep -F -- "$$expect" $(POWER_BUILD)/utilization_case.log | sed 's/^/utilization: bad case caught: /'; \
	else \
	  echo "utilization: FAIL: the bad case did not fail with '$$expect', see $(POWER_BUILD)/utilization_case.log"; exit 1; \
	fi
	@CHECK_DB=$(POWER_DB) $(POWER_OPENROAD) -log $(POWER_BUILD)/utilization.log scripts/utilization.tcl | \
	  grep --line-buffered -E '^(utilization|FAIL)'

# Estimate the IR drop during memory BIST, after showing the estimate refuse a dump that misses the design
ir-drop-bist:
	@mkdir -p $(POWER_BUILD)
	@echo "ir-drop-bist: bad case $(IR_DROP_CASE), which must fail"
	@expect=$$(sed -n 's/^ *expect: //p' $(IR_DROP_CASE)); \
	[ -n "$$expect" ] || { echo "ir-drop-bist: FAIL: $(IR_DROP_CASE) has no 'expect:' line"; exit 1; }; \
	if CHECK_DB=$(POWER_DB) ACTIVITY_VCD=$(IR_DROP_CASE) POWER_BUILD=$(POWER_BUILD)/case THREADS=$(POWER_THREADS) \
	  scripts/ir_drop_bist.sh > $(POWER_BUILD)/ir_drop_case.log 2>&1; then \
	  echo "ir-drop-bist: FAIL: the bad case passed, see $(POWER_BUILD)/ir_drop_case.log"; exit 1; \
	fi; \
	if grep -qF -- "$$expect" $(POWER_BUILD)/ir_drop_case.log; then \
	  grep -m1 -F -- "$$expect" $(POWER_BUILD)/ir_drop_case.log | sed 's/^/ir-drop-bist: bad case caught: /'; \
	else \
	  echo "ir-drop-bist: FAIL: the bad case did not fail with '$$expect', see $(POWER_BUILD)/ir_drop_case.log"; exit 1; \
	fi
	@CHECK_DB=$(POWER_DB) POWER_BUILD=$(POWER_BUILD) THREADS=$(POWER_THREADS) scripts/ir_drop_bist.sh
