# metal-only ECO
# Release 2.1 last ran these stages, adding the report sequence bit on the release 2.0 database with spare
# cells alone. The next metal fix starts from the final database of this base: name its patch on make's
# command line, for example METAL_PATCH=eco/NAME.patch, and write its edit in eco/metal_edit.tcl, which
# holds the sequence bit's edit. The patch gives the patched copy of the sources and its synthesis, for
# the sign-off of the function. The layout stages edit the final database, route the changed nets on M1
# to M4 in a scratch session and read the spliced DEF back. Each writes a folder of its own under
# build/metal_STAGE.
METAL_PATCH ?=
METAL_FINAL = $(BUILD)/metal_final/$(DESIGN_TOP)
METAL_SETTINGS = $(LAYOUT_SETTINGS) LEF_FILES TIE_HIGH_CELL

.PHONY: metal-source metal-synth metal-edit metal-route metal-final metal-gds metal-slacks metal-picture metal-route-picture \
  clean-metal

metal-source:
	$(MAKE) patch-source PATCH=$(METAL_PATCH)

metal-synth:
	$(MAKE) patch-synth PATCH=$(METAL_PATCH)

metal-edit: $(BUILD)/metal_edit/$(DESIGN_TOP).odb
metal-route: $(BUILD)/metal_route/$(DESIGN_TOP).def
metal-final: $(METAL_FINAL).odb
metal-gds: $(METAL_FINAL).gds

# edit of the base database
$(STAMP_DIR)/metal_edit: $(FINAL).odb $(FINAL).spef eco/metal_edit.tcl flow/setup.tcl constraints/dme_func.sdc FORCE
	$(call stamp,$(METAL_SETTINGS))

$(BUILD)/metal_edit/$(DESIGN_TOP).odb: $(STAMP_DIR)/metal_edit
	mkdir -p $(@D)
	$(call lay_out,$(THREADS)) eco/metal_edit.tcl > $(@D)/edit.log 2>&1 || (tail -30 $(@D)/edit.log; exit 1)
	grep -h "^metal edit" $(@D)/edit.log

# changed nets routed in a scratch session and spliced into the edited DEF
$(STAMP_DIR)/metal_route: $(BUILD)/metal_edit/$(DESIGN_TOP).odb eco/metal_route.tcl eco/metal_splice.py FORCE
	$(call stamp,$(METAL_SETTINGS) ROUTE_THREADS)

$(BUILD)/metal_route/$(DESIGN_TOP).def: $(STAMP_DIR)/metal_route
	mkdir -p $(@D)
	$(call lay_out,$(ROUTE_THREADS)) eco/metal_route.tcl > $(@D)/route.log 2>&1 || (tail -30 $(@D)/route.log; exit 1)
	grep -h "^metal route" $(@D)/route.log
	grep -h "Number of violations" $(@D)/route.log | tail -n 1
	python3 eco/metal_splice.py --edited $(BUILD)/metal_edit/$(DESIGN_TOP).def --routed $(@D)/scratch.def \
	  --changes $(BUILD)/metal_edit/changed_nets.tsv --output $@.part
	mv $@.part $@
	rm $(@D)/scratch.def

# patched layout, its checks, views and timing
$(STAMP_DIR)/metal_final: $(BUILD)/metal_route/$(DESIGN_TOP).def eco/metal_final.tcl $(FINISH_INPUTS) FORCE
	$(call stamp,$(FINISH_SETTINGS) LEF_FILES)

$(METAL_FINAL).odb: $(STAMP_DIR)/metal_final
	mkdir -p $(@D)
	$(call lay_out,$(ROUTE_THREADS)) eco/metal_final.tcl > $(@D)/final.log 2>&1 || (tail -30 $(@D)/final.log; exit 1)
	grep -h -e "^metal final" -e "check_wiring" -e "^antenna violations" $(@D)/final.log
	cat $(@D)/timing.rpt $(@D)/hold.rpt

# layout stream
$(BUILD)/metal_final/klayout.lyt: $(PLATFORM_DIR)/KLayout/asap7.lyt
	mkdir -p $(@D)
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $< --output $@ \
	  --lef-files $(LEF_FILES) $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
	  --reference-dir $(BUILD_DIR)/metal_final

$(STAMP_DIR)/metal_gds: $(METAL_FINAL).odb $(BUILD)/metal_final/klayout.lyt FORCE
	$(call stamp,STREAM FLOW_HOME PLATFORM_DIR DESIGN_TOP)

$(METAL_FINAL).gds: $(STAMP_DIR)/metal_gds
	GDS_ALLOW_EMPTY='fake.*' $(STREAM) -zz -rd design_name=$(DESIGN_TOP) -rd in_def=$(abspath $(METAL_FINAL).def) \
	  -rd in_files="$(PLATFORM_DIR)/gds/asap7sc7p5t_28_L_220121a.gds $(PLATFORM_DIR)/gds/asap7sc7p5t_28_SL_220121a.gds" \
	  -rd seal_file= -rd layer_map= -rd tech_file=$(abspath $(BUILD)/metal_final/klayout.lyt) \
	  -rd out_file=$(abspath $@) -r $(FLOW_HOME)/util/def2stream.py > $(@D)/stream.log 2>&1 \
	  || (tail -20 $(@D)/stream.log; rm -f $@; exit 1)

# slacks on the changed paths, before the fix on the base layout and after it, at both corners
metal-slacks: $(METAL_FINAL).odb
	status=0; \
	for stage in final metal_final; do for corner in SS FF; do \
	  LAYOUT_STAGE=$$stage REPORT_CORNER=$$corner $(measure) eco/metal_slack.tcl \
	    > $(BUILD)/$$stage/metal_slacks_$$corner.log 2>&1 || status=1; \
	  grep -h "^metal slack" $(BUILD)/$$stage/metal_slacks_$$corner.log | sed "s/^/$$stage /" || status=1; \
	done; done; exit $$status

# the fix's cells and wires, and the patched layout
metal-picture: $(METAL_FINAL).odb
	$(draw) eco/metal_picture.tcl > $(BUILD)/metal_final/picture.log 2>&1 || (tail -20 $(BUILD)/metal_final/picture.log; exit 1)
	@echo "metal picture: $(METAL_FINAL)_fix.png"

# layout scripts on the fixed layout
# The base run has written its own reports in build/final, its hand-off views in build/handoff and its
# chain lengths in build/scan_check. The hand-off LEF and port list, and the chain lengths, are kept
# before the fixed layout's runs take those folders, and must come out the same.
METAL_STAGE = LAYOUT_STAGE=metal_final
METAL_SEQUENCE_REGISTER = $$(awk -F'\t' '$$3 == "sequence register" {print $$1}' $(BUILD)/metal_edit/spares_used.tsv)
METAL_SOURCES = RTL_FILES="$(PATCH_RTL_FILES)"
METAL_KEPT = $(BUILD)/metal_final/base

.PHONY: metal-scripts metal-keep-base metal-handoff-compare metal-chain-compare

metal-keep-base:
	rm -rf $(METAL_KEPT)
	mkdir -p $(METAL_KEPT)
	cp $(HANDOFF)/$(DESIGN_TOP).lef $(METAL_KEPT)/
	grep -E '^ *(input|output|inout) ' $(HANDOFF)/$(DESIGN_TOP).v > $(METAL_KEPT)/ports.txt
	cp $(SCAN_CHECK_DIR)/lengths.txt $(METAL_KEPT)/chain_lengths.txt

# The abstract writer orders its pins as the database holds them, which the DEF read of the fixed layout
# changes, so the LEF is compared pin by pin. One obstruction rectangle moved must fail the comparison.
metal-handoff-compare:
	grep -E '^ *(input|output|inout) ' $(HANDOFF)/$(DESIGN_TOP).v > $(BUILD)/metal_final/ports.txt
	diff $(METAL_KEPT)/ports.txt $(BUILD)/metal_final/ports.txt
	python3 scripts/lef_compare.py $(METAL_KEPT)/$(DESIGN_TOP).lef $(HANDOFF)/$(DESIGN_TOP).lef
	awk '/^  OBS/ {obstruction = 1} obstruction && /RECT/ && !moved {sub(/RECT  /, "RECT  9"); moved = 1} {print}' \
	  $(HANDOFF)/$(DESIGN_TOP).lef > $(BUILD)/metal_final/moved_obstruction.lef
	! python3 scripts/lef_compare.py $(METAL_KEPT)/$(DESIGN_TOP).lef $(BUILD)/metal_final/moved_obstruction.lef \
	  > $(BUILD)/metal_final/lef_compare_bad.log
	grep -q '^fault: OBS differs' $(BUILD)/metal_final/lef_compare_bad.log
	@echo "hand-off LEF and port list: equal to the base's, and a moved obstruction is rejected"

metal-chain-compare:
	diff $(METAL_KEPT)/chain_lengths.txt $(SCAN_CHECK_DIR)/lengths.txt
	@echo "scan chains: lengths and inversions equal to the base's"

metal-scripts:
	status=0; \
	$(MAKE) $(METAL_STAGE) clock-report || status=1; \
	$(MAKE) $(METAL_STAGE) crossing-report CROSSING_NAMED="$(METAL_SEQUENCE_REGISTER) u_report.buffer_data[23]*" || status=1; \
	$(MAKE) $(METAL_STAGE) handoff || status=1; \
	$(MAKE) metal-handoff-compare || status=1; \
	$(MAKE) $(METAL_STAGE) hold-buffers || status=1; \
	$(MAKE) $(METAL_STAGE) vt-share || status=1; \
	$(MAKE) $(METAL_STAGE) scan-check CHECK_NETLIST=$(METAL_FINAL).v || status=1; \
	$(MAKE) metal-chain-compare || status=1; \
	$(MAKE) $(METAL_STAGE) xcheck CHECK_NETLIST=$(METAL_FINAL).v $(METAL_SOURCES) || status=1; \
	$(MAKE) $(METAL_STAGE) spare-report spare-report-unlisted spare-picture || status=1; \
	$(MAKE) metal-slacks || status=1; \
	$(MAKE) mask-compare mask-compare-bad || status=1; \
	$(MAKE) -j 4 align-four-state align-four-state-netlist ALIGN_NETLIST=$(METAL_FINAL).v $(METAL_SOURCES) \
	  ALIGN_MODEL=$(abspath $(PATCH_SOURCE))/model/dme_model.sv ALIGN_BENCH=$(abspath $(PATCH_SOURCE))/tests/align/dme_align_tb.sv \
	  || status=1; \
	$(MAKE) -j 4 sequence-four-state sequence-four-state-netlist SEQUENCE_RTL="$(PATCH_RTL_FILES)" \
	  SEQUENCE_BENCH=$(abspath $(PATCH_SOURCE))/tests/sequence/dme_sequence_tb.sv SEQUENCE_NETLIST=$(METAL_FINAL).v || status=1; \
	$(MAKE) -j 4 sequence-base-bad sequence-base-netlist-bad SEQUENCE_BENCH=$(abspath $(PATCH_SOURCE))/tests/sequence/dme_sequence_tb.sv \
	  SEQUENCE_BASE_NETLIST=$(FINAL).v || status=1; \
	exit $$status

# routed picture of the fixed layout, drawn by the release 1.1 script from the fix's folder
metal-route-picture: $(METAL_FINAL).odb
	LAYOUT_STAGE=metal_final $(draw) flow/route_picture.tcl > $(BUILD)/metal_final/route_picture.log 2>&1 \
	  || (tail -20 $(BUILD)/metal_final/route_picture.log; exit 1)

clean-metal:
	rm -rf $(addprefix $(BUILD)/metal_,edit route final)
	rm -f $(addprefix $(STAMP_DIR)/metal_,edit route final gds)
