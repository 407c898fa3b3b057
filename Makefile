include flow/config.mk
include tools/tools.mk

# Each grade builds in a folder of its own, dme in build itself.
BUILD ?= $(if $(filter dme,$(GRADE)),build,build/$(GRADE))
export BUILD_DIR := $(abspath $(BUILD))
SYNTH_DIR ?= $(BUILD)/synth
export SYNTH_DIR := $(abspath $(SYNTH_DIR))
export NETLIST = $(BUILD_DIR)/synth/$(DESIGN_TOP).v
export RTL_FILES := $(abspath $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))"))
export SDC_DIR = /opt/signoff

# The flow reads the flow constraints, and a clock-only stand-in while those are not written yet.
ifneq ($(wildcard constraints/dme_flow.sdc),)
export SDC_FILE := $(abspath constraints/dme_flow.sdc)
else
export SDC_FILE := $(BUILD_DIR)/synth/stand_in.sdc
endif

CONSTRAINT_INPUTS = $(SDC_FILE) $(wildcard $(SDC_DIR)/sdc.tcl)
STAGE_INPUTS = flow/config.mk flow/setup.tcl $(CONSTRAINT_INPUTS)

# stage stamps
# A stamp lists its stage's settings and a content hash of each input, and is rewritten only when that list
# changes. Stages depend on their stamps alone, so they rerun on changed content, not on newer dates.
STAMP_DIR = $(BUILD)/stamps
quote = '$(subst ','\'',$(1))'
define stamp
+@mkdir -p $(@D) && printf '%s\n' $(foreach setting,$(1),$(call quote,$(setting)=$(call $(setting)))) > $@.next \
  && { sha256sum $(patsubst $(CURDIR)/%,%,$(abspath $(filter-out FORCE,$^))) 2>&1 || true; } >> $@.next \
  && if cmp -s $@.next $@; then rm $@.next; else echo "stamp $(@F):" $$(test -f $@ || echo new) \
  $$(diff $@ $@.next 2>/dev/null | sed -n 's/^> \([^= ]*\)=.*/\1/p; s/^> [0-9a-f]\{64\}  //p'); mv $@.next $@; fi
endef

LAYOUT_SETTINGS = lay_out DESIGN_TOP LIB_FILES PLATFORM_DIR CLOCK_PERIOD FLOW_SCAN_PORTS_FUNC
SYNTH_SETTINGS = synthesize THREADS DESIGN_TOP LANE_COUNT LIB_FILES SDC_DIR SYNTH_DONT_USE_CELLS SYNTH_EFFORT CLOCK_PERIOD \
  FLOW_SCAN_PORTS_FUNC
FLOORPLAN_SETTINGS = $(LAYOUT_SETTINGS) THREADS LEF_FILES DONT_USE_CELLS PLACE_SITE TAP_CELL TAP_DISTANCE \
  CORE_UTILIZATION CORE_ASPECT CORE_ASPECT_MAX CORE_MARGIN CORE_ROWS CORE_SITES MACRO_PLACE_HALO \
  MACRO_PIN_KEEPOUT MACRO_ORIENTATION INGRESS_WIDTH BANK_SELECT_WIDTH RSRP_UPDATE_WIDTH EAST_BAND_WIDTH \
  HISTOGRAM_CHANNEL PIN_LAYER_HORIZONTAL PIN_LAYER_VERTICAL
SCAN_SETTINGS = $(LAYOUT_SETTINGS) THREADS SCAN_FLOP_MAP ASYNC_FLOP_PATTERN SCAN_MUX_CELL SCAN_INVERTER_CELL \
  SCAN_ENABLE_PORT
GLOBAL_SETTINGS = $(LAYOUT_SETTINGS) PLACE_THREADS DONT_USE_CELLS MIN_ROUTING_LAYER MAX_ROUTING_LAYER \
  PLACE_DENSITY SCAN_CHAINS SCAN_FLOP_PATTERN ASYNC_FLOP_PATTERN SCAN_IN_PORT SCAN_OUT_PORT SCAN_MODE_PORT \
  SCAN_OUT_GATE_CELL SCAN_OUT_GATE_PINS SYNCHRONIZER_FIRST_STAGE MACRO_PLACE_HALO SPARE_PITCH SPARE_GATES \
  SPARE_FLOP_CELL SPARE_CLOCKS SCAN_ENABLE_PORT TIE_LOW_CELL TIE_HIGH_CELL
PLACE_SETTINGS = $(LAYOUT_SETTINGS) PLACE_THREADS DONT_USE_CELLS MIN_ROUTING_LAYER MAX_ROUTING_LAYER SPARE_CLOCKS SPARE_REACH \
  TIE_LOW_CELL TIE_HIGH_CELL
PICTURE_SETTINGS = draw DESIGN_TOP LEF_FILES

.PHONY: synth floorplan scan global place ci-flow equivalence early record-picture record-units select-path vt-share clean \
  compatibility record-release-pictures \
  FORCE

synth: $(SYNTH_DIR)/$(DESIGN_TOP).v
floorplan: $(BUILD)/floorplan/$(DESIGN_TOP).odb
scan: $(BUILD)/scan/$(DESIGN_TOP).odb
global: $(BUILD)/global/$(DESIGN_TOP).odb
place: $(BUILD)/place/$(DESIGN_TOP).odb $(BUILD)/place/$(DESIGN_TOP).png
ci-flow: global

$(BUILD_DIR)/synth/stand_in.sdc:
	mkdir -p $(@D)
	echo 'create_clock -name clk_ref -period $(CLOCK_PERIOD) [get_ports clk_ref]' > $@

$(STAMP_DIR)/$(notdir $(SYNTH_DIR)): $(RTL_FILES) $(CONSTRAINT_INPUTS) tools/synth.tcl flow/config.mk design.json FORCE
	$(call stamp,$(SYNTH_SETTINGS))

$(SYNTH_DIR)/$(DESIGN_TOP).v: $(STAMP_DIR)/$(notdir $(SYNTH_DIR))
	mkdir -p $(@D)
	$(synthesize) > $(@D)/synth.log 2>&1 || (tail -20 $(@D)/synth.log; exit 1)
	grep -E '^(cells|registers|area|worst slack)' $(@D)/synth.log

$(STAMP_DIR)/floorplan: $(NETLIST) $(STAGE_INPUTS) flow/floorplan.tcl flow/pin_places.tcl flow/grid.tcl flow/check_macros.tcl \
  flow/check_supply.tcl FORCE
	$(call stamp,$(FLOORPLAN_SETTINGS))

$(BUILD)/floorplan/$(DESIGN_TOP).odb: $(STAMP_DIR)/floorplan
	mkdir -p $(@D)
	$(call lay_out,$(THREADS)) flow/floorplan.tcl > $(@D)/floorplan.log 2>&1 || (tail -30 $(@D)/floorplan.log; exit 1)

$(STAMP_DIR)/scan: $(BUILD)/floorplan/$(DESIGN_TOP).odb $(STAGE_INPUTS) flow/scan_swap.tcl flow/check_supply.tcl FORCE
	$(call stamp,$(SCAN_SETTINGS))

$(BUILD)/scan/$(DESIGN_TOP).odb: $(STAMP_DIR)/scan
	mkdir -p $(@D)
	$(call lay_out,$(THREADS)) flow/scan_swap.tcl > $(@D)/scan.log 2>&1 || (tail -30 $(@D)/scan.log; exit 1)

$(STAMP_DIR)/global: $(BUILD)/scan/$(DESIGN_TOP).odb $(STAGE_INPUTS) flow/global_place.tcl flow/spares.tcl flow/scan_stitch.tcl \
  flow/check_constraints.tcl flow/check_supply.tcl FORCE
	$(call stamp,$(GLOBAL_SETTINGS))

$(BUILD)/global/$(DESIGN_TOP).odb: $(STAMP_DIR)/global
	mkdir -p $(@D)
	$(call lay_out,$(PLACE_THREADS)) flow/global_place.tcl > $(@D)/global.log 2>&1 || (tail -30 $(@D)/global.log; exit 1)

$(STAMP_DIR)/place: $(BUILD)/global/$(DESIGN_TOP).odb $(STAGE_INPUTS) flow/place.tcl flow/spare_reach.tcl flow/report_timing.tcl \
  flow/check_supply.tcl FORCE
	$(call stamp,$(PLACE_SETTINGS))

$(BUILD)/place/$(DESIGN_TOP).odb: $(STAMP_DIR)/place
	mkdir -p $(@D)
	$(call lay_out,$(PLACE_THREADS)) flow/place.tcl > $(@D)/place.log 2>&1 || (tail -30 $(@D)/place.log; exit 1)
	cat $(@D)/timing.rpt

$(STAMP_DIR)/place_picture: $(BUILD)/place/$(DESIGN_TOP).odb flow/picture.tcl FORCE
	$(call stamp,$(PICTURE_SETTINGS))

$(BUILD)/place/$(DESIGN_TOP).png: $(STAMP_DIR)/place_picture
	$(draw) flow/picture.tcl > $(@D)/picture.log 2>&1 || (tail -20 $(@D)/picture.log; exit 1)

# The committed picture is the placed layout, reduced for the README.
record-picture: $(BUILD)/place/$(DESIGN_TOP).png
	convert $< -resize 480x480 -colors 64 runs/placed.png

# The committed unit picture is the final layout with its cells coloured by unit, at the size it is drawn.
record-units: $(BUILD)/final/$(DESIGN_TOP)_units.png
	convert $< -colors 64 runs/units.png

equivalence: $(BUILD)/global/$(DESIGN_TOP).odb
	$(MAKE) -f tools/equivalence.mk run

early: $(BUILD)/place/$(DESIGN_TOP).odb
	signoff run signoff/$(GRADE).toml --early $(BUILD)/place/$(DESIGN_TOP).def

# The committed pictures of a base release are its final layout, reduced, coloured by unit and with its
# spares, named by RELEASE_PICTURES, for example 3_0.
RELEASE_PICTURES ?= 3_0
record-release-pictures: $(BUILD)/final/$(DESIGN_TOP).png $(BUILD)/final/$(DESIGN_TOP)_units.png
	test -f $(BUILD)/final/$(DESIGN_TOP)_spares.png
	convert $(BUILD)/final/$(DESIGN_TOP).png -resize 480x480 -colors 64 runs/routed_$(RELEASE_PICTURES).png
	convert $(BUILD)/final/$(DESIGN_TOP)_units.png -colors 64 runs/units_$(RELEASE_PICTURES).png
	convert $(BUILD)/final/$(DESIGN_TOP)_spares.png -colors 64 runs/spares_$(RELEASE_PICTURES).png

# setup slack of the reference table's column select, at placement unless REPORT_STAGE names another stage
select-path: $(BUILD)/place/$(DESIGN_TOP).odb
	$(measure) scripts/select_path.tcl > $(BUILD)/place/select_path.log 2>&1 || (tail -20 $(BUILD)/place/select_path.log; exit 1)
	grep -h "^select path" $(BUILD)/place/select_path.log

# SLVT share of the final netlist, which sign-off does not measure
vt-share:
	python3 scripts/check_vt_share.py $(REPORT_LAYOUT).v

clean:
	rm -rf $(BUILD)/synth $(BUILD)/floorplan $(BUILD)/scan $(BUILD)/global $(BUILD)/place
	rm -f $(addprefix $(STAMP_DIR)/,synth floorplan scan global place place_picture)

include tools/scan.mk
include tools/finish.mk
include tools/hold.mk
include tools/correlation.mk
include tools/handoff.mk
include tools/reference.mk
include tools/patch.mk
include tools/align.mk
include tools/spares.mk
include tools/sequence.mk
include tools/lanes.mk
include tools/metal.mk

# compatibility with release 2.1
# The release 2.1 final DEF and hand-off LEF are built from its release commit in a folder of their own, as
# make signoff built them there. The sign-off command's frozen check then compares ports, pins, pin order and
# outline with the final layout, the floorplan check the macro places, and the LEF comparison every pin and
# the obstruction.
RELEASE_2_1 = 00fb578
RELEASE_2_1_DIR = $(BUILD)/release_2_1

$(RELEASE_2_1_DIR)/dme_top.def:
	rm -rf $(RELEASE_2_1_DIR)
	mkdir -p $(RELEASE_2_1_DIR)/source
	git archive $(RELEASE_2_1) | tar -x -C $(RELEASE_2_1_DIR)/source
	env -u SYNTH_DIR $(MAKE) -C $(RELEASE_2_1_DIR)/source metal-final BUILD=$(abspath $(RELEASE_2_1_DIR))/build \
	  > $(RELEASE_2_1_DIR)/build.log 2>&1 || (tail -20 $(RELEASE_2_1_DIR)/build.log; exit 1)
	$(call base_checksum,$(RELEASE_2_1_DIR)/build/final/$(DESIGN_TOP).def)
	env -u SYNTH_DIR $(MAKE) -C $(RELEASE_2_1_DIR)/source handoff LAYOUT_STAGE=metal_final BUILD=$(abspath $(RELEASE_2_1_DIR))/build \
	  >> $(RELEASE_2_1_DIR)/build.log 2>&1 || (tail -20 $(RELEASE_2_1_DIR)/build.log; exit 1)
	cp $(RELEASE_2_1_DIR)/build/handoff/$(DESIGN_TOP).lef $(RELEASE_2_1_DIR)/
	cp $(RELEASE_2_1_DIR)/build/metal_final/$(DESIGN_TOP).def $@

# Macros keep their floorplan places to the end, so the placed DEF stands for the final one there.
compatibility: $(RELEASE_2_1_DIR)/dme_top.def $(FINAL).def $(HANDOFF)/$(DESIGN_TOP).lef
	signoff run signoff/dme_compatibility.toml --only frozen
	python3 scripts/check_floorplan.py $(BUILD)/place/$(DESIGN_TOP).def --netlist $(SYNTH_DIR)/$(DESIGN_TOP).v --settings flow/config.mk \
	  --macros-of $(RELEASE_2_1_DIR)/dme_top.def
	python3 scripts/lef_compare.py $(RELEASE_2_1_DIR)/$(DESIGN_TOP).lef $(HANDOFF)/$(DESIGN_TOP).lef
	@echo "hand-off LEF: every pin and the obstruction equal to release 2.1's"

# masks of the metal-only fix
# The release 2.0 and 2.1 streams are compared layer by layer. The fix may change M1 to M4 and V1 to V3,
# and a run that allows M1 alone must fail on it.
MASK_ALLOW = M1,V1,M2,V2,M3,V3,M4
mask_compare = $(PYTHON_EXE) scripts/mask_compare.py --before $(FINAL).gds --after $(METAL_FINAL).gds --top $(DESIGN_TOP) \
  --names $(PLATFORM_DIR)/KLayout/asap7.lyp
.PHONY: mask-compare mask-compare-bad

mask-compare: $(FINAL).gds $(METAL_FINAL).gds
	$(mask_compare) --allow $(MASK_ALLOW) --output $(BUILD)/metal_final/masks.txt

mask-compare-bad: $(FINAL).gds $(METAL_FINAL).gds
	! $(mask_compare) --allow M1 --output $(BUILD)/metal_final/masks_bad.txt > $(BUILD)/metal_final/masks_bad.log 2>&1
	grep -E '^  FAIL masks outside M1 changed' $(BUILD)/metal_final/masks_bad.log
	@echo "mask compare bad input: rejected"

# The committed pictures of release 2.1 are its routed layout, reduced, and the fix's cells and wires.
.PHONY: record-fix-pictures
record-fix-pictures:
	$(MAKE) metal-route-picture metal-picture
	convert $(METAL_FINAL).png -resize 480x480 -colors 64 runs/routed_2_1.png
	convert $(METAL_FINAL)_fix.png -colors 64 runs/fix_2_1.png

# The release 2.0 base under release 2.1 must be the layout of run S18, whose final DEF's checksum is
# committed in runs/.
base_checksum = test "$$(sha256sum < $(1) | cut -d' ' -f1)" = "$$(cut -d' ' -f1 runs/release_2_0_final_def.sha256)"

# roll-in of the release 2.1 patch
# The release 2.1 sources are taken from its release commit and patched as its sign-off patched them. The
# rolled-in sources, model and benches must equal that copy file for file, and a copy with one line of the
# report unit changed must fail the comparison.
ROLL_IN_DIR = $(BUILD)/roll_in
ROLL_IN_FILES = design.json rtl model tb tests/reference tests/align tests/sequence
.PHONY: roll-in-check roll-in-check-bad

$(ROLL_IN_DIR)/design.json:
	rm -rf $(ROLL_IN_DIR)
	mkdir -p $(ROLL_IN_DIR)
	git archive $(RELEASE_2_1) design.json rtl model tb tests eco/sequence.patch | tar -x -C $(ROLL_IN_DIR)
	patch -p1 --forward --no-backup-if-mismatch -d $(ROLL_IN_DIR) < $(ROLL_IN_DIR)/eco/sequence.patch

roll-in-check: $(ROLL_IN_DIR)/design.json
	for file in $(ROLL_IN_FILES); do diff -r $(ROLL_IN_DIR)/$$file $$file || exit 1; done
	@echo "roll-in: $(ROLL_IN_FILES) equal to the patched copy of release 2.1"

roll-in-check-bad: $(ROLL_IN_DIR)/design.json
	rm -rf $(ROLL_IN_DIR)_bad
	cp -r $(ROLL_IN_DIR) $(ROLL_IN_DIR)_bad
	sed -i '0,/header_sequence/s/header_sequence/header_sequence_changed/' $(ROLL_IN_DIR)_bad/rtl/dme_report.sv
	! diff -r $(ROLL_IN_DIR)_bad/rtl rtl > $(ROLL_IN_DIR)_bad/diff.log
	grep -q header_sequence_changed $(ROLL_IN_DIR)_bad/diff.log
	@echo "roll-in check bad input: rejected"

# job allocator at every lane count
# The allocator's unit bench runs at LANE_COUNT 6 to 10. On a copy whose room check is put back to the
# 3-bit sum of release 3.2 it must fail at 6 and 7, where that sum wraps, and pass at 8 to 10.
.PHONY: lanes-check lanes-check-bad

lanes-check:
	scripts/lanes_check.sh $(BUILD)/lanes_check

lanes-check-bad:
	scripts/lanes_check.sh --bad $(BUILD)/lanes_check_bad

# memory input slacks
# Sign-off's hold slack at FF and setup slack at SS of every memory input pin, worst by pin kind, with the
# pins under the repair's margin counted, for the run record. It judges no slack, as sign-off does that, but
# fails where a session's facts are missing or a line can't be read. A copy with one memory slack made
# unreadable must fail.
MEMORY_TIMING ?= build/signoff/$(GRADE)/timing
MEMORY_BAD_DIR = $(BUILD)/memory_hold_bad
.PHONY: memory-hold memory-hold-bad

memory-hold:
	mkdir -p $(BUILD)/reports
	python3 scripts/memory_hold.py $(MEMORY_TIMING) --margin $(HOLD_MARGIN) > $(BUILD)/reports/memory_hold.txt
	cat $(BUILD)/reports/memory_hold.txt

memory-hold-bad:
	rm -rf $(MEMORY_BAD_DIR)
	for session in func/FF func/SS shift/FF shift/SS; do mkdir -p $(MEMORY_BAD_DIR)/$$session; \
	  cp $(MEMORY_TIMING)/$$session/sta.tsv $(MEMORY_BAD_DIR)/$$session/; done
	awk -F'\t' 'BEGIN { OFS = "\t" } !done && $$1 == "slack" && $$2 == "min" && $$6 ~ /u_macro\// { $$5 = "none"; done = 1 } \
	  { print }' $(MEMORY_TIMING)/func/FF/sta.tsv > $(MEMORY_BAD_DIR)/func/FF/sta.tsv
	! python3 scripts/memory_hold.py $(MEMORY_BAD_DIR) --margin $(HOLD_MARGIN) > $(MEMORY_BAD_DIR)/result.log 2>&1
	grep -q 'is no number' $(MEMORY_BAD_DIR)/result.log
	@echo "memory hold bad input: rejected"

# power and area by cell kind
# Sign-off's workload power at TT, read with the typical Liberty files, and the cell area of each kind, for
# this build's final layout beside an earlier layout whose netlist and sign-off folder are named, for
# example KINDS_BEFORE_NETLIST=DIR/metal_final/dme_top.v KINDS_BEFORE_SIGNOFF=DIR/signoff/dme-eco for
# release 2.1 as run S21 left them.
KINDS_LIBERTY = $(foreach flavour,RVT LVT SLVT,$(LIB_DIR)/asap7sc7p5t_AO_$(flavour)_TT_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_INVBUF_$(flavour)_TT_nldm_220122.lib.gz $(LIB_DIR)/asap7sc7p5t_OA_$(flavour)_TT_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SEQ_$(flavour)_TT_nldm_220123.lib $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(flavour)_TT_nldm_211120.lib.gz) \
  $(LIB_DIR)/fakeregfile_128x64.lib $(LIB_DIR)/fakeram7_256x32.lib
KINDS_LEF = $(foreach flavour,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(flavour)_1x_220121a.lef)
KINDS_NETLIST ?= $(FINAL).v
KINDS_SIGNOFF ?= $(BUILD)/signoff/dme
KINDS_LABELS ?= "release 2.1" "release 3.0"
KINDS_OUTPUT ?= $(BUILD)/power_kinds.rst
power_kinds = python3 scripts/unit_size.py kinds $(1) $(KINDS_SIGNOFF)/report.json \
  --before $(KINDS_BEFORE_NETLIST) $(KINDS_BEFORE_SIGNOFF)/power/instances.tsv $(KINDS_BEFORE_SIGNOFF)/report.json \
  --labels $(KINDS_LABELS) --liberty $(KINDS_LIBERTY) --lef $(KINDS_LEF)
.PHONY: power-kinds power-kinds-bad power-kinds-input

power-kinds-input:
	@test -n "$(KINDS_BEFORE_NETLIST)" -a -n "$(KINDS_BEFORE_SIGNOFF)" \
	  || (echo "give KINDS_BEFORE_NETLIST and KINDS_BEFORE_SIGNOFF, the earlier layout"; exit 1)

power-kinds: power-kinds-input
	$(call power_kinds,$(KINDS_NETLIST) $(KINDS_SIGNOFF)/power/instances.tsv) > $(KINDS_OUTPUT)
	@tail -n 12 $(KINDS_OUTPUT)

# An instance table with one line cut short must stop the script.
power-kinds-bad: power-kinds-input
	awk -F'\t' 'BEGIN { OFS = "\t" } !cut && $$1 ~ /^hold[0-9]+$$/ { NF = 5; cut = 1 } { print }' \
	  $(KINDS_SIGNOFF)/power/instances.tsv > $(KINDS_OUTPUT:.rst=_short.tsv)
	! $(call power_kinds,$(KINDS_NETLIST) $(KINDS_OUTPUT:.rst=_short.tsv)) > $(KINDS_OUTPUT:.rst=_bad.log) 2>&1
	grep -E '^unit_size: .*_short\.tsv:[0-9]+: cannot read' $(KINDS_OUTPUT:.rst=_bad.log)
	@echo "power kinds bad input: rejected"

# released layout of dme-1229
# The grade's final DEF must equal that of its release layout, whose checksum is committed in runs/. A copy
# of the DEF with one placement changed must fail the comparison.
GRADE_CHECKSUM = runs/release_3_4_grade_final_def.sha256
GRADE_FINAL_DEF = build/dme-1229/final/$(DESIGN_TOP).def
checksum_equal = test "$$(sha256sum < $(1) | cut -d' ' -f1)" = "$$(cut -d' ' -f1 $(2))"
.PHONY: grade-layout-check grade-layout-check-bad

grade-layout-check:
	$(call checksum_equal,$(GRADE_FINAL_DEF),$(GRADE_CHECKSUM))
	@echo "grade layout: final DEF equal to the release layout's by checksum"

grade-layout-check-bad:
	mkdir -p build/layout_check
	sed '0,/ PLACED ( \([0-9]*\) /s// PLACED ( 1\1 /' $(GRADE_FINAL_DEF) > build/layout_check/moved.def
	test "$$(diff $(GRADE_FINAL_DEF) build/layout_check/moved.def | grep -c '^>')" = 1
	! $(call checksum_equal,build/layout_check/moved.def,$(GRADE_CHECKSUM))
	@echo "grade layout check bad input: rejected"

# compatibility of dme with the grade
# dme's final layout keeps the ports, pins, pin order and outline of the grade's, which is the release 3.1
# layout and was compared with release 3.0's, the macro places by the floorplan check, and its hand-off LEF
# equals the grade's pin by pin with its obstruction.
GRADE_LAYOUT = build/dme-1229
.PHONY: dme-compatibility

dme-compatibility:
	test "$(GRADE)" = dme
	test -f $(GRADE_LAYOUT)/final/$(DESIGN_TOP).def -a -f $(GRADE_LAYOUT)/handoff/$(DESIGN_TOP).lef
	signoff run signoff/dme_grade_compatibility.toml --only frozen
	python3 scripts/check_floorplan.py $(BUILD)/place/$(DESIGN_TOP).def --netlist $(SYNTH_DIR)/$(DESIGN_TOP).v \
	  --settings flow/config.mk --macros-of $(GRADE_LAYOUT)/final/$(DESIGN_TOP).def
	python3 scripts/lef_compare.py $(GRADE_LAYOUT)/handoff/$(DESIGN_TOP).lef $(HANDOFF)/$(DESIGN_TOP).lef
	@echo "hand-off LEF: every pin and the obstruction equal to the grade's"
