.PHONY: hold-buffers hold-buffers-bad

# hold targets
# The report judges need at HOLD_MARGIN, the repair's measured hold margin in ps from the flow settings, and
# fails while it is empty. The limits are the share of hold buffers unneeded at that margin, in percent, and
# the hold buffers in all.
HOLD_MARGIN ?=
HOLD_UNNEEDED_SHARE ?= 10
HOLD_BUFFER_LIMIT ?= 1000

# four sessions into one folder
hold_sessions = for mode in func shift; do for corner in SS FF; do \
	  HOLD_REPORT_DIR=$(abspath $(1)) REPORT_MODE=$$mode REPORT_CORNER=$$corner $(measure) scripts/hold_buffers.tcl \
	    > $(1)/hold_buffers_$${mode}_$$corner.log 2>&1 || status=1; \
	  grep -h "^hold buffers" $(1)/hold_buffers_$${mode}_$$corner.log; \
	done; done

# hold buffers by endpoint, mode, corner and place
# The report ends on its verdict line, which the target prints after the causes.
hold-buffers: $(REPORT_LAYOUT).odb
	rm -f $(REPORT_DIR)/hold_buffers_*.tsv $(REPORT_DIR)/hold_buffers.txt; \
	status=0; \
	$(call hold_sessions,$(REPORT_DIR)); \
	python3 scripts/hold_buffers.py $(REPORT_DIR) --margin '$(HOLD_MARGIN)' --unneeded-share '$(HOLD_UNNEEDED_SHARE)' \
	  --buffer-limit '$(HOLD_BUFFER_LIMIT)' > $(REPORT_DIR)/hold_buffers.log 2>&1 || status=1; \
	grep -A20 "^Causes" $(REPORT_DIR)/hold_buffers.log | grep -v "^hold buffers: " \
	  || tail -5 $(REPORT_DIR)/hold_buffers.log; \
	grep "^hold buffers: [0-9]* in all, " $(REPORT_DIR)/hold_buffers.log; exit $$status

# A limit of buffers in all that the layout exceeds must fail the report with its verdict. The share limit is
# lifted, so that the count alone fails.
HOLD_BAD_LIMIT ?= 100
hold-buffers-bad: $(REPORT_LAYOUT).odb
	mkdir -p $(REPORT_DIR)/hold_bad
	rm -f $(REPORT_DIR)/hold_bad/hold_buffers_*.tsv $(REPORT_DIR)/hold_bad/hold_buffers.txt
	status=0; $(call hold_sessions,$(REPORT_DIR)/hold_bad); exit $$status
	! python3 scripts/hold_buffers.py $(REPORT_DIR)/hold_bad --margin '$(HOLD_MARGIN)' --unneeded-share 100 \
	  --buffer-limit $(HOLD_BAD_LIMIT) > $(REPORT_DIR)/hold_bad/hold_buffers.log 2>&1
	grep -E '^hold buffers: [0-9]+ in all, .*: FAIL, [0-9]+ in all over the limit of $(HOLD_BAD_LIMIT)$$' \
	  $(REPORT_DIR)/hold_bad/hold_buffers.log
	@echo "hold buffers over the limit: rejected"
