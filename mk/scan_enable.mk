# Scan enable timing in capture mode

.PHONY: scan-enable

SCAN_ENABLE_CASE := tests/cases/scan_enable_held.sdc
SCAN_ENABLE_RUN = SCAN_ENABLE_SDC=$(1) SCAN_ENABLE_REPORT=$(BUILD)/reports/$(2).txt \
  $(OPENROAD) -log $(LOGS)/$(2).log scripts/scan_enable_report.tcl

# The final database and extractions are taken as they stand, so that the report never starts a flow stage
scan-enable: | $(LOGS)
	@start=$$(date +%s); \
	echo "scan-enable: bad case $(SCAN_ENABLE_CASE), which must fail"; \
	if $(call SCAN_ENABLE_RUN,$(SCAN_ENABLE_CASE),scan_enable_case) > /dev/null; then \
	  echo "scan-enable: FAIL: the bad case passed, see $(LOGS)/scan_enable_case.log"; exit 1; \
	fi; \
	grep -q 'have no timed path from scan_en' $(LOGS)/scan_enable_case.log \
	  || { echo "scan-enable: FAIL: the bad case failed for another reason, see $(LOGS)/scan_enable_case.log"; exit 1; }; \
	grep -E '^FAIL' $(LOGS)/scan_enable_case.log | sed 's/^/scan-enable: bad case: /'; \
	$(call SCAN_ENABLE_RUN,constraints/capture.sdc,scan_enable) | grep --line-buffered -E '^(scan-enable|FAIL|PASS)'; \
	status=$$?; echo "scan-enable: target took $$(( $$(date +%s) - start )) s"; exit $$status
