# Macro fold unit bench

.PHONY: macro-fold

MACRO_FOLD_BUILD ?= build/macro_fold
MACRO_FOLD_JOBS ?= 4
MACRO_FOLD_SECONDS ?= 60
MACRO_FOLD_SEED ?= 1
MACRO_FOLD_CYCLES ?= 3000
MACRO_FOLD_CASES := $(sort $(wildcard tests/cases/macro_fold_*.sed))
MACRO_FOLD_WRAPPERS := rtl/sram_1p_256x64.sv rtl/sram_2p_512x32.sv
MACRO_FOLD_BENCH := tb/unit/macro_fold_tb.sv

# Kit models of the two macros, with the behavioral cores they instantiate
MACRO_FOLD_MEMORIES := $(KIT)/sg13g2_sram/verilog
MACRO_FOLD_MODELS := $(foreach macro,$(MACROS),$(MACRO_FOLD_MEMORIES)/$(macro).v) \
  $(wildcard $(MACRO_FOLD_MEMORIES)/RM_IHPSG13_*_core_behavioral_bm_bist*.v)

MACRO_FOLD_VERILATOR := verilator --binary --timing --assert --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
  -Wno-TIMESCALEMOD -DFUNCTIONAL --x-initial unique --x-assign unique --top-module macro_fold_tb \
  -j $(MACRO_FOLD_JOBS) -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" -o bench

# Build the bench in folder $(1) from the wrapper files $(2)
MACRO_FOLD_COMPILE = mkdir -p $(1) && $(MACRO_FOLD_VERILATOR) --Mdir $(1)/obj $(MACRO_FOLD_MODELS) rtl/galley_pkg.sv $(2) \
  $(MACRO_FOLD_BENCH) > $(1)/build.log 2>&1

# Run the bench of folder $(1) into log $(2), leaving its exit status in status
MACRO_FOLD_RUN = timeout $(MACRO_FOLD_SECONDS) $(1)/obj/bench +verilator+seed+$(MACRO_FOLD_SEED) +seed=$(MACRO_FOLD_SEED) \
  +cycles=$(MACRO_FOLD_CYCLES) > $(2) 2>&1; status=$$?

# Give the reason that the run of log $(1) failed, or nothing when it passed
MACRO_FOLD_VERDICT = if [ $$status -eq 124 ]; then echo "timed out after $(MACRO_FOLD_SECONDS) s"; \
  elif grep -qE '^macro-fold: (MISMATCH|FAIL)|%Error|Assertion failed' $(1); then \
    grep -m 1 -E '^macro-fold: (MISMATCH|FAIL)|%Error|Assertion failed' $(1); \
  elif [ $$status -ne 0 ]; then echo "exit status $$status"; \
  elif ! grep -q '^macro-fold: PASS' $(1); then echo "no PASS line"; fi

macro-fold:
	@echo "macro-fold: bench $(MACRO_FOLD_BENCH) on $(MACRO_FOLD_WRAPPERS), built in $(MACRO_FOLD_BUILD)"
	@start=$$(date +%s); \
	for tool in verilator timeout; do \
	  command -v $$tool > /dev/null || { echo "macro-fold: FAIL: $$tool is not installed"; exit 1; }; \
	done; \
	for model in $(MACRO_FOLD_MODELS); do \
	  [ -f $$model ] || { echo "macro-fold: FAIL: no memory model $$model"; exit 1; }; \
	done; \
	[ -n "$(MACRO_FOLD_CASES)" ] || { echo "macro-fold: FAIL: no bad cases tests/cases/macro_fold_*.sed"; exit 1; }; \
	\
	for case in $(MACRO_FOLD_CASES); do \
	  name=$$(basename $$case .sed); folder=$(MACRO_FOLD_BUILD)/$$name; \
	  file=$$(sed -n 's/^# file: //p' $$case); expect=$$(sed -n 's/^# expect: //p' $$case); \
	  if [ -z "$$file" ] || [ -z "$$expect" ]; then \
	    echo "macro-fold: FAIL: $$case needs '# file:' and '# expect:' lines"; exit 1; \
	  fi; \
	  echo "macro-fold: bad case $$name: $$file through $$case, which must fail"; \
	  copy=$$folder/$$(basename $$file); wrappers=""; \
	  for wrapper in $(MACRO_FOLD_WRAPPERS); do \
	    if [ $$wrapper = $$file ]; then wrappers="$$wrappers $$copy"; else wrappers="$$wrappers $$wrapper"; fi; \
	  done; \
	  [[ " $$wrappers " == *" $$copy "* ]] || { echo "macro-fold: FAIL: $$file is not a wrapper of the bench"; exit 1; }; \
	  mkdir -p $$folder && sed -f $$case $$file > $$copy.new || { echo "macro-fold: FAIL: sed on $$file"; exit 1; }; \
	  ! cmp -s $$copy.new $$file || { echo "macro-fold: FAIL: $$case changes nothing in $$file"; exit 1; }; \
	  cmp -s $$copy.new $$copy && rm $$copy.new || mv $$copy.new $$copy; \
	  step=$$(date +%s); \
	  $(call MACRO_FOLD_COMPILE,$$folder,$$wrappers) \
	    || { echo "macro-fold: FAIL: $$name did not build, see $$folder/build.log"; exit 1; }; \
	  echo "macro-fold: $$name built in $$(( $$(date +%s) - step )) s"; \
	  log=$$folder/run.log; \
	  $(call MACRO_FOLD_RUN,$$folder,$$log); \
	  reason=$$($(call MACRO_FOLD_VERDICT,$$log)); \
	  if [ -z "$$reason" ]; then \
	    echo "macro-fold: FAIL: $$name passed, see $$log"; exit 1; \
	  elif ! grep -qF -- "$$expect" $$log; then \
	    echo "macro-fold: FAIL: $$name failed without \"$$expect\": $$reason, see $$log"; exit 1; \
	  fi; \
	  echo "macro-fold: $$name caught: $$(grep -m 1 -F -- "$$expect" $$log)"; \
	done; \
	\
	echo "macro-fold: building the bench on the wrappers in rtl"; \
	folder=$(MACRO_FOLD_BUILD)/rtl; log=$$folder/run.log; step=$$(date +%s); \
	$(call MACRO_FOLD_COMPILE,$$folder,$(MACRO_FOLD_WRAPPERS)) \
	  || { echo "macro-fold: FAIL: the bench did not build, see $$folder/build.log"; exit 1; }; \
	echo "macro-fold: bench built in $$(( $$(date +%s) - step )) s"; \
	step=$$(date +%s); \
	$(call MACRO_FOLD_RUN,$$folder,$$log); \
	grep -E '^macro-fold: (seed|fill|test_mode|mixed)' $$log; \
	reason=$$($(call MACRO_FOLD_VERDICT,$$log)); \
	if [ -n "$$reason" ]; then echo "macro-fold: FAIL: $$reason, see $$log"; exit 1; fi; \
	echo "macro-fold: bench ran in $$(( $$(date +%s) - step )) s, $$(grep -m 1 '^macro-fold: PASS' $$log | cut -d' ' -f3-)"; \
	echo "macro-fold: took $$(( $$(date +%s) - start )) s"; \
	echo "macro-fold: PASS; $(words $(MACRO_FOLD_CASES)) bad cases caught, the wrappers in rtl match the fold"
