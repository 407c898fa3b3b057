SIGNOFF_TIMING ?= $(BUILD)/signoff/dme-eco/timing
CORRELATION_DIR = $(REPORT_DIR)/correlation

.PHONY: hold-correlation hold-correlation-bad

# hold slack of the route stage's estimate, the ECO stage's extraction and sign-off, by endpoint class
# Name no layout as a prerequisite, because the metal stages' rules would rebuild it in a build folder
# without their stamps. Each session stops on a missing database instead.
hold-correlation:
	mkdir -p $(CORRELATION_DIR)
	rm -f $(CORRELATION_DIR)/*.tsv $(CORRELATION_DIR)/hold_correlation.txt; \
	status=0; \
	CORRELATION_SOURCE=estimate $(measure) scripts/hold_correlation.tcl > $(CORRELATION_DIR)/estimate.log 2>&1 \
	  || status=1; \
	grep -h "^hold correlation" $(CORRELATION_DIR)/estimate.log; \
	for mode in func shift; do \
	  CORRELATION_SOURCE=extracted REPORT_MODE=$$mode $(measure) scripts/hold_correlation.tcl \
	    > $(CORRELATION_DIR)/extracted_$$mode.log 2>&1 || status=1; \
	  grep -h "^hold correlation" $(CORRELATION_DIR)/extracted_$$mode.log; \
	done; \
	python3 scripts/hold_correlation.py $(CORRELATION_DIR) --signoff $(SIGNOFF_TIMING) --facts \
	  > $(CORRELATION_DIR)/hold_correlation.txt 2>&1 || status=1; \
	cat $(CORRELATION_DIR)/hold_correlation.txt; exit $$status

# A func session file cut before its end record must stop the report.
hold-correlation-bad:
	rm -rf $(CORRELATION_DIR)_bad
	mkdir -p $(CORRELATION_DIR)_bad
	cp $(CORRELATION_DIR)/estimate.tsv $(CORRELATION_DIR)/extracted_shift.tsv $(CORRELATION_DIR)_bad/
	head -n 1000 $(CORRELATION_DIR)/extracted_func.tsv > $(CORRELATION_DIR)_bad/extracted_func.tsv
	! python3 scripts/hold_correlation.py $(CORRELATION_DIR)_bad --signoff $(SIGNOFF_TIMING) \
	  > $(CORRELATION_DIR)_bad/hold_correlation.log 2>&1
	grep '^hold correlation: .*has no end record' $(CORRELATION_DIR)_bad/hold_correlation.log
	@echo "hold correlation bad input: rejected"
