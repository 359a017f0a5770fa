# Bound checks

.PHONY: bound-checks

BOUND_BUILD ?= build/bound
BOUND_JOBS ?= 2
BOUND_SECONDS ?= 60
BOUND_CASES := $(sort $(wildcard tests/cases/bound_checks_*.sed))
BOUND_RUNS := test=ring_reset_packets test=ring_reset test=core_reset test=bist test=tap_stopped_tck

# Bench sources, as the sign-off bench takes them, plus the bound checks
BOUND_TOP := $(shell jq -r '.bench.top' $(DESIGN_JSON))
BOUND_PERIOD_NS := $(shell jq -r '.clocks[0].period_ns' $(DESIGN_JSON))
BOUND_BENCH := $(shell jq -r '.bench.files[]' $(DESIGN_JSON)) tb/tb_bound_checks.svh
BOUND_INCLUDES := $(addprefix -I,$(shell jq -r '.inc[]?, .bench.inc[]?' $(DESIGN_JSON)))
BOUND_MEMORIES := $(KIT)/sg13g2_sram/verilog
BOUND_MODELS := $(foreach macro,$(shell jq -r '.macros[]' $(DESIGN_JSON)),$(BOUND_MEMORIES)/$(macro).v) \
  $(wildcard $(BOUND_MEMORIES)/RM_IHPSG13_*_core_behavioral_bm_bist*.v)
BOUND_CELL := $(BOUND_BUILD)/clock_gate_cell.sv

# The kit's clock gate reads its inputs through the delayed signals of its timing checks, which Verilator
# leaves undriven, so the cell is modelled here
define BOUND_CELL_TEXT
`timescale 1ns / 1ps

module sg13g2_slgcp_1 (
  output logic GCLK,
  input  logic GATE,
  input  logic CLK,
  input  logic SCE
);
  logic enable;
  always_latch if (!CLK) enable = GATE | SCE;
  assign GCLK = CLK & enable;
endmodule
endef
export BOUND_CELL_TEXT

BOUND_VERILATOR := verilator --binary --timing --assert --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
  -Wno-UNOPTFLAT -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= --x-initial unique --x-assign unique \
  --top-module $(BOUND_TOP) -j $(BOUND_JOBS) -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" $(BOUND_INCLUDES) -o bench

# Build the bench in folder $(1) from the RTL files $(2)
BOUND_COMPILE = mkdir -p $(1) && $(BOUND_VERILATOR) --Mdir $(1)/obj $(BOUND_MODELS) $(BOUND_CELL) $(2) $(BOUND_BENCH) \
  > $(1)/build.log 2>&1

# Run the bench of folder $(1) with plusargs $(2) into log $(3), leaving its exit status in status
BOUND_RUN = timeout $(BOUND_SECONDS) $(1)/obj/bench +verilator+seed+1 +$(2) +period_ns=$(BOUND_PERIOD_NS) > $(3) 2>&1; \
  status=$$?

# Give the reason that the run of log $(1) failed, or nothing when it passed
BOUND_VERDICT = if [ $$status -eq 124 ]; then echo "timed out after $(BOUND_SECONDS) s"; \
  elif grep -qE '^BENCH FAIL|%Error|Assertion failed|MISMATCH' $(1); then \
    grep -m 1 -E '^BENCH FAIL|%Error|Assertion failed|MISMATCH' $(1); \
  elif [ $$status -ne 0 ]; then echo "exit status $$status"; \
  elif ! grep -q '^BENCH PASS' $(1); then echo "no BENCH PASS line"; fi

bound-checks:
	@echo "bound-checks: bench $(BOUND_TOP) with tb/tb_bound_checks.svh, built in $(BOUND_BUILD)"
	@start=$$(date +%s); \
	for tool in verilator jq timeout; do \
	  command -v $$tool > /dev/null || { echo "bound-checks: FAIL: $$tool is not installed"; exit 1; }; \
	done; \
	for model in $(BOUND_MODELS); do \
	  [ -f $$model ] || { echo "bound-checks: FAIL: no memory model $$model"; exit 1; }; \
	done; \
	[ -n "$(BOUND_CASES)" ] || { echo "bound-checks: FAIL: no bad cases tests/cases/bound_checks_*.sed"; exit 1; }; \
	mkdir -p $(BOUND_BUILD) && printf '%s\n' "$$BOUND_CELL_TEXT" > $(BOUND_CELL).new; \
	cmp -s $(BOUND_CELL).new $(BOUND_CELL) && rm $(BOUND_CELL).new || mv $(BOUND_CELL).new $(BOUND_CELL); \
	\
	for case in $(BOUND_CASES); do \
	  name=$$(basename $$case .sed); folder=$(BOUND_BUILD)/$$name; \
	  file=$$(sed -n 's/^# file: //p' $$case); test=$$(sed -n 's/^# test: //p' $$case); \
	  expect=$$(sed -n 's/^# expect: //p' $$case); \
	  if [ -z "$$file" ] || [ -z "$$test" ] || [ -z "$$expect" ]; then \
	    echo "bound-checks: FAIL: $$case needs '# file:', '# test:' and '# expect:' lines"; exit 1; \
	  fi; \
	  echo "bound-checks: bad case $$name: $$file through $$case, +test=$$test must fail"; \
	  copy=$$folder/$$(basename $$file); rtl=""; \
	  for source in $(RTL_FILES); do \
	    if [ $$source = $$file ]; then rtl="$$rtl $$copy"; else rtl="$$rtl $$source"; fi; \
	  done; \
	  [[ " $$rtl " == *" $$copy "* ]] || { echo "bound-checks: FAIL: $$file is not in $(DESIGN_JSON)"; exit 1; }; \
	  mkdir -p $$folder && sed -f $$case $$file > $$copy.new || { echo "bound-checks: FAIL: sed on $$file"; exit 1; }; \
	  ! cmp -s $$copy.new $$file || { echo "bound-checks: FAIL: $$case changes nothing in $$file"; exit 1; }; \
	  cmp -s $$copy.new $$copy && rm $$copy.new || mv $$copy.new $$copy; \
	  step=$$(date +%s); \
	  $(call BOUND_COMPILE,$$folder,$$rtl) || { echo "bound-checks: FAIL: $$name did not build, see $$folder/build.log"; exit 1; }; \
	  echo "bound-checks: $$name built in $$(( $$(date +%s) - step )) s"; \
	  log=$$folder/test=$$test.log; \
	  $(call BOUND_RUN,$$folder,test=$$test,$$log); \
	  reason=$$($(call BOUND_VERDICT,$$log)); \
	  if [ -z "$$reason" ]; then \
	    echo "bound-checks: FAIL: $$name passed +test=$$test, see $$log"; exit 1; \
	  elif ! grep -qF -- "$$expect" $$log; then \
	    echo "bound-checks: FAIL: $$name failed without \"$$expect\": $$reason, see $$log"; exit 1; \
	  fi; \
	  echo "bound-checks: $$name caught: $$(grep -m 1 -F -- "$$expect" $$log)"; \
	done; \
	\
	echo "bound-checks: building the bench against the RTL of $(DESIGN_JSON)"; \
	folder=$(BOUND_BUILD)/rtl; step=$$(date +%s); \
	$(call BOUND_COMPILE,$$folder,$(RTL_FILES)) || { echo "bound-checks: FAIL: the bench did not build, see $$folder/build.log"; exit 1; }; \
	echo "bound-checks: bench built in $$(( $$(date +%s) - step )) s"; \
	for run in $(BOUND_RUNS); do \
	  log=$$folder/$$run.log; \
	  $(call BOUND_RUN,$$folder,$$run,$$log); \
	  reason=$$($(call BOUND_VERDICT,$$log)); \
	  if [ -n "$$reason" ]; then echo "bound-checks: FAIL: +$$run: $$reason, see $$log"; exit 1; fi; \
	  echo "bound-checks: +$$run passed, $$(grep -m 1 -E '^bench: [0-9]+ frames' $$log | cut -d' ' -f2-)"; \
	done; \
	grep -q 'fault planted in DT2' $$folder/test=core_reset.log \
	  || { echo "bound-checks: FAIL: +test=core_reset ran without the planted fault, see $$folder/test=core_reset.log"; exit 1; }; \
	echo "bound-checks: took $$(( $$(date +%s) - start )) s"; \
	echo "bound-checks: PASS; every bad case caught, $(words $(BOUND_RUNS)) runs passed with the bound checks"
