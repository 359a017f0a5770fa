# Stricter antenna check

.PHONY: strict-antenna

ANTENNA_BUILD ?= $(BUILD)
ANTENNA_CASE := tests/cases/strict_antenna_over_limit.lyrdb
ANTENNA_LIMIT := 220

# The GDS and database are taken as they stand, so that the check never starts a flow stage
STRICT_ANTENNA = ANTENNA_DB=$(BUILD)/6_final.odb ANTENNA_TOP=$(DESIGN_NAME) ANTENNA_LIMIT=$(ANTENNA_LIMIT) \
  ANTENNA_THREADS=$(THREADS) scripts/strict_antenna.sh

# Run the kit's antenna deck, made stricter, on the final GDS, after showing the summary fail on a gate over the limit
strict-antenna:
	@start=$$(date +%s); \
	for file in $(BUILD)/6_final.gds $(BUILD)/6_final.odb; do \
	  [ -f $$file ] || { echo "strict-antenna: FAIL: no file $$file"; exit 1; }; \
	done; \
	echo "strict-antenna: bad case $(ANTENNA_CASE), which must fail"; \
	expect=$$(sed -n 's/^ *expect: \(.*\) -->$$/\1/p' $(ANTENNA_CASE)); \
	[ -n "$$expect" ] || { echo "strict-antenna: FAIL: $(ANTENNA_CASE) has no 'expect:' line"; exit 1; }; \
	mkdir -p $(ANTENNA_BUILD)/logs; \
	if ANTENNA_BUILD=$(ANTENNA_BUILD)/antenna_case ANTENNA_LYRDB=$(ANTENNA_CASE) $(STRICT_ANTENNA) \
	  > $(ANTENNA_BUILD)/logs/strict_antenna_case.log 2>&1; then \
	  echo "strict-antenna: FAIL: the bad case passed, see $(ANTENNA_BUILD)/logs/strict_antenna_case.log"; exit 1; \
	fi; \
	if grep -qF -- "$$expect" $(ANTENNA_BUILD)/logs/strict_antenna_case.log; then \
	  grep -m1 -F -- "$$expect" $(ANTENNA_BUILD)/logs/strict_antenna_case.log | sed 's/^strict-antenna: /strict-antenna: bad case caught: /'; \
	else \
	  echo "strict-antenna: FAIL: the bad case did not fail with '$$expect', see $(ANTENNA_BUILD)/logs/strict_antenna_case.log"; exit 1; \
	fi; \
	ANTENNA_BUILD=$(ANTENNA_BUILD) ANTENNA_GDS=$(BUILD)/6_final.gds $(STRICT_ANTENNA); status=$$?; \
	echo "strict-antenna: target took $$(( $$(date +%s) - start )) s"; exit $$status
