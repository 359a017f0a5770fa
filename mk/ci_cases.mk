# CI check cases

# Cases and name errors
CI_CASES ?= tests/cases/ci_cases.txt
CI_NAME_ERRORS := not found\.|no valid objects

.PHONY: ci-cases

# Run each check on its bad input
# The checks run as in the ci-flow rule, its name check included, so a change there belongs here too.
ci-cases: global-place
	@echo "ci-cases: every check must fail on its bad input in $(CI_CASES)"
	@start=$$(date +%s); cases=0; failed=0; \
	while read -r input expect; do \
	  case "$$input" in ''|'#'*) continue ;; esac; \
	  cases=$$((cases + 1)); name=$$(basename $${input%.*}); log=$(LOGS)/$$name.log; \
	  echo "ci-cases: $$name: checking $$input"; \
	  if [[ $$input == *.sdc ]]; then \
	    if ! CHECK_STAGE=4_gplace CHECK_SDC=$$input $(OPENROAD) -log $$log flow/lib/check_constraints.tcl > /dev/null; then \
	      caught=$$(grep -E '^FAIL' $$log); \
	    elif grep -qE '$(CI_NAME_ERRORS)' $$log; then \
	      caught=$$(grep -E '$(CI_NAME_ERRORS)' $$log; echo "$$input names objects that do not exist"); \
	    else \
	      caught=; \
	    fi; \
	  else \
	    CHECK_DB=$(BUILD)/4_gplace.odb CASE_DB=$(BUILD)/$$name.odb $(OPENROAD) -log $(LOGS)/$${name}_damage.log $$input \
	      | grep --line-buffered '^case:' | sed "s/^case:/ci-cases: $$name:/" \
	      || { echo "ci-cases: $$name: FAIL: could not damage the database, see $(LOGS)/$${name}_damage.log"; failed=1; continue; }; \
	    if ! CHECK_STAGE=$$name $(OPENROAD) -log $$log flow/lib/check_layout.tcl > /dev/null; then \
	      caught=$$(grep -E '^FAIL' $$log); \
	    else \
	      caught=; \
	    fi; \
	    rm -f $(BUILD)/$$name.odb; \
	  fi; \
	  if [ -n "$$caught" ] && grep -qF -- "$$expect" <<< "$$caught"; then \
	    sed "s/^/ci-cases: $$name: caught: /" <<< "$$caught"; \
	  else \
	    echo "ci-cases: $$name: FAIL: expected \"$$expect\", got \"$${caught:-a pass}\", see $$log"; failed=1; \
	  fi; \
	done < $(CI_CASES); \
	echo "ci-cases: $$cases cases took $$(( $$(date +%s) - start )) s"; \
	if [ $$cases -eq 0 ] || [ $$failed -ne 0 ]; then echo "ci-cases: FAIL"; exit 1; fi; \
	echo "ci-cases: PASS; every check failed on its bad input with its own message"
