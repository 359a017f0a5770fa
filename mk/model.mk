# Murphi protocol models

MODEL_BUILD ?= build/murphi
MODEL_CHECKS ?= tests/cases/murphi_checks.txt
MODEL_THREADS ?= 2
MODEL_SECONDS ?= 300

.PHONY: model

model:
	@command -v rumur >/dev/null || { echo "model: FAIL rumur is not installed (apt-get install -y rumur)"; exit 1; }
	@mkdir -p $(MODEL_BUILD)
	@failed=0; \
	while read -r name source switches expect; do \
	  case "$$name" in ''|'#'*) continue ;; esac; \
	  echo "model: $$name: generating from model/$$source ($$switches)"; \
	  cp model/$$source $(MODEL_BUILD)/$$name.m; \
	  if [ "$$switches" != "-" ]; then \
	    for pair in $$(echo "$$switches" | tr ',' ' '); do \
	      key=$${pair%%=*}; value=$${pair#*=}; \
	      grep -q "^  $$key: " $(MODEL_BUILD)/$$name.m || { echo "model: $$name: FAIL no switch $$key"; failed=1; continue 2; }; \
	      sed -i "s/^  $$key: .*;/  $$key: $$value;/" $(MODEL_BUILD)/$$name.m; \
	    done; \
	  fi; \
	  rumur --threads $(MODEL_THREADS) --deadlock-detection off $(MODEL_BUILD)/$$name.m -o $(MODEL_BUILD)/$$name.c >/dev/null \
	    && cc -std=c11 -O2 -mcx16 $(MODEL_BUILD)/$$name.c -o $(MODEL_BUILD)/$$name -lpthread \
	    || { echo "model: $$name: FAIL could not build the verifier"; failed=1; continue; }; \
	  echo "model: $$name: checking, limit $(MODEL_SECONDS) s"; \
	  start=$$(date +%s); \
	  timeout $(MODEL_SECONDS) $(MODEL_BUILD)/$$name > $(MODEL_BUILD)/$$name.log 2>&1; rc=$$?; \
	  seconds=$$(( $$(date +%s) - start )); \
	  states=$$(grep -Eo '[0-9]+ states, [0-9]+ rules fired' $(MODEL_BUILD)/$$name.log | tail -1); \
	  found=$$(grep -m1 -A2 'error trace for the error' $(MODEL_BUILD)/$$name.log | tail -1 | sed 's/^[[:space:]]*//'); \
	  if [ $$rc -eq 124 ]; then \
	    verdict="FAIL timed out"; \
	  elif [ "$$expect" = pass ]; then \
	    if [ $$rc -eq 0 ] && grep -q 'No error found' $(MODEL_BUILD)/$$name.log; then verdict=PASS; \
	    else verdict="FAIL $$found"; fi; \
	  else \
	    message=$${expect#fail:}; \
	    if [ $$rc -ne 0 ] && printf '%s\n' "$$found" | grep -qF "$$message"; then verdict="PASS (caught: $$message)"; \
	    else verdict="FAIL expected '$$message', got '$$found'"; fi; \
	  fi; \
	  echo "model: $$name: $$verdict, $$states, $$seconds s"; \
	  case "$$verdict" in PASS*) ;; *) failed=1 ;; esac; \
	done < $(MODEL_CHECKS); \
	if [ $$failed -ne 0 ]; then echo "model: FAIL"; exit 1; fi; \
	echo "model: PASS"
