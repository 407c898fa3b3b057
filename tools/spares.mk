spare_report = REPORT_MODE=func REPORT_CORNER=SS $(measure) scripts/spare_report.tcl

# The metal-only fix lists the spares that it wired, and its layout's report reads that list.
# A make above this one exports the list empty, so the fixed layout's list is set outright.
ifeq ($(LAYOUT_STAGE),metal_final)
SPARE_USED_LIST = $(BUILD_DIR)/metal_edit/spares_used.tsv
endif
export SPARE_USED_LIST

.PHONY: spare-report spare-report-bad spare-report-far spare-report-unlisted spare-picture

# spare cells
# The report reads the layout that LAYOUT_STAGE names, in the functional mode at the slow corner, and
# prints all but its list of spare flops. It fails on a register farther from an unused spare flop of its
# clock than SPARE_DISTANCE, in um between cell centres, whose default the report holds.
spare-report: $(REPORT_LAYOUT).odb
	rm -f $(REPORT_DIR)/spare_report.txt
	$(spare_report) > $(REPORT_DIR)/spare_report.log 2>&1; status=$$?; \
	  grep -v '^spare_x' $(REPORT_DIR)/spare_report.txt 2>/dev/null || tail -20 $(REPORT_DIR)/spare_report.log; \
	  grep -h '^spare report' $(REPORT_DIR)/spare_report.log; exit $$status

# A spare flop whose clock pin hangs on a leaf of another tree must fail the report with its own verdict.
SPARE_FAULT_FLOP ?= spare_x2_y4_flop_clk_div4
SPARE_FAULT_CLOCK ?= clk_ref
spare-report-bad: $(REPORT_LAYOUT).odb
	mkdir -p $(REPORT_DIR)/spare_bad
	! SPARE_FAULT="$(SPARE_FAULT_FLOP) $(SPARE_FAULT_CLOCK)" SPARE_REPORT_DIR=$(abspath $(REPORT_DIR))/spare_bad \
	  $(spare_report) > $(REPORT_DIR)/spare_bad/spare_report.log 2>&1
	grep -E '^spare report: .* [1-9][0-9]* failures' $(REPORT_DIR)/spare_bad/spare_report.log
	grep -E '^  FAIL $(SPARE_FAULT_FLOP) is clocked by $(SPARE_FAULT_CLOCK),' $(REPORT_DIR)/spare_bad/spare_report.log
	@echo "spare report bad input: rejected"

# A distance limit of half the spare pitch, which no layout meets, must fail the report with its own verdict,
# by name or by count. The report's own limit, SPARE_DISTANCE, is left to the caller.
SPARE_FAR_DISTANCE ?= 10.0
spare-report-far: $(REPORT_LAYOUT).odb
	mkdir -p $(REPORT_DIR)/spare_far
	! SPARE_DISTANCE=$(SPARE_FAR_DISTANCE) SPARE_REPORT_DIR=$(abspath $(REPORT_DIR))/spare_far \
	  $(spare_report) > $(REPORT_DIR)/spare_far/spare_report.log 2>&1
	grep -E '^spare report: .* [1-9][0-9]* failures' $(REPORT_DIR)/spare_far/spare_report.log
	grep -E '^  FAIL .* over the limit of $(subst .,\.,$(SPARE_FAR_DISTANCE)) um' \
	  $(REPORT_DIR)/spare_far/spare_report.log
	@echo "spare report distance over the limit: rejected"

# A spare whose input has left the low tie, and which the list of spares used leaves out, must fail the
# report. On the fixed layout the list loses its first cell, elsewhere SPARE_REWIRE moves a pin in the session.
SPARE_REWIRE ?=
spare-report-unlisted: $(REPORT_LAYOUT).odb
	mkdir -p $(REPORT_DIR)/spare_unlisted
	if [ -n "$(SPARE_USED_LIST)" ]; then sed 2d $(SPARE_USED_LIST); else printf 'cell\tmaster\tuse\n'; fi \
	  > $(REPORT_DIR)/spare_unlisted/spares_used.tsv
	! SPARE_USED_LIST=$(abspath $(REPORT_DIR))/spare_unlisted/spares_used.tsv SPARE_REWIRE="$(SPARE_REWIRE)" \
	  SPARE_REPORT_DIR=$(abspath $(REPORT_DIR))/spare_unlisted $(spare_report) > $(REPORT_DIR)/spare_unlisted/spare_report.log 2>&1
	grep -E '^  FAIL .* and the cell is not in the list of spares used$$' $(REPORT_DIR)/spare_unlisted/spare_report.log
	@echo "spare report unlisted spare: rejected"

# The script draws the layout with the spare cells highlighted, and writes the frames around the clusters and
# the legend as drawings, which go over the picture and below it.
spare-picture: $(REPORT_LAYOUT).odb
	$(draw) flow/spare_picture.tcl > $(REPORT_DIR)/spare_picture.log 2>&1 || (tail -20 $(REPORT_DIR)/spare_picture.log; exit 1)
	convert $(REPORT_LAYOUT)_spares_layout.png -background none mvg:$(REPORT_LAYOUT)_spares_frames.mvg -composite \
	  mvg:$(REPORT_LAYOUT)_spares_legend.mvg -append +repage -depth 8 -colors 64 $(REPORT_LAYOUT)_spares.png
	@echo "spare picture: $(REPORT_LAYOUT)_spares.png"
