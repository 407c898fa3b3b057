include flow/config.mk
include tools/tools.mk

BUILD ?= build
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

STAGE_INPUTS = flow/config.mk flow/setup.tcl $(SDC_FILE)

.PHONY: synth floorplan scan global place ci-flow equivalence early record-picture vt-share clean

synth: $(SYNTH_DIR)/$(DESIGN_TOP).v
floorplan: $(BUILD)/floorplan/$(DESIGN_TOP).odb
scan: $(BUILD)/scan/$(DESIGN_TOP).odb
global: $(BUILD)/global/$(DESIGN_TOP).odb
place: $(BUILD)/place/$(DESIGN_TOP).odb $(BUILD)/place/$(DESIGN_TOP).png
ci-flow: global

$(BUILD_DIR)/synth/stand_in.sdc:
	mkdir -p $(@D)
	echo 'create_clock -name clk_ref -period 904.2 [get_ports clk_ref]' > $@

$(SYNTH_DIR)/$(DESIGN_TOP).v: $(RTL_FILES) $(SDC_FILE) tools/synth.tcl flow/config.mk design.json
	mkdir -p $(@D)
	$(synthesize) > $(@D)/synth.log 2>&1 || (tail -20 $(@D)/synth.log; exit 1)
	grep -E '^(cells|registers|area|worst slack)' $(@D)/synth.log

$(BUILD)/floorplan/$(DESIGN_TOP).odb: $(NETLIST) $(STAGE_INPUTS) flow/floorplan.tcl flow/grid.tcl flow/check_macros.tcl flow/check_supply.tcl
	mkdir -p $(@D)
	$(call lay_out,$(THREADS)) flow/floorplan.tcl > $(@D)/floorplan.log 2>&1 || (tail -30 $(@D)/floorplan.log; exit 1)

$(BUILD)/scan/$(DESIGN_TOP).odb: $(BUILD)/floorplan/$(DESIGN_TOP).odb $(STAGE_INPUTS) flow/scan_swap.tcl
	mkdir -p $(@D)
	$(call lay_out,$(THREADS)) flow/scan_swap.tcl > $(@D)/scan.log 2>&1 || (tail -30 $(@D)/scan.log; exit 1)

$(BUILD)/global/$(DESIGN_TOP).odb: $(BUILD)/scan/$(DESIGN_TOP).odb $(STAGE_INPUTS) flow/global_place.tcl flow/scan_stitch.tcl flow/check_constraints.tcl
	mkdir -p $(@D)
	$(call lay_out,$(PLACE_THREADS)) flow/global_place.tcl > $(@D)/global.log 2>&1 || (tail -30 $(@D)/global.log; exit 1)

$(BUILD)/place/$(DESIGN_TOP).odb: $(BUILD)/global/$(DESIGN_TOP).odb $(STAGE_INPUTS) flow/place.tcl flow/report_timing.tcl
	mkdir -p $(@D)
	$(call lay_out,$(PLACE_THREADS)) flow/place.tcl > $(@D)/place.log 2>&1 || (tail -30 $(@D)/place.log; exit 1)
	cat $(@D)/timing.rpt

$(BUILD)/place/$(DESIGN_TOP).png: $(BUILD)/place/$(DESIGN_TOP).odb flow/picture.tcl
	$(draw) flow/picture.tcl > $(@D)/picture.log 2>&1 || (tail -20 $(@D)/picture.log; exit 1)

# The committed picture is the placed layout, reduced for the README.
record-picture: $(BUILD)/place/$(DESIGN_TOP).png
	convert $< -resize 480x480 -colors 64 runs/placed.png

equivalence: $(BUILD)/global/$(DESIGN_TOP).odb
	$(MAKE) -f tools/equivalence.mk run

early: $(BUILD)/place/$(DESIGN_TOP).odb
	signoff run signoff/dme.toml --early $(BUILD)/place/$(DESIGN_TOP).def

# SLVT share of the final netlist, which sign-off does not measure
vt-share:
	python3 scripts/check_vt_share.py $(BUILD)/final/$(DESIGN_TOP).v

clean:
	rm -rf $(BUILD)/synth $(BUILD)/floorplan $(BUILD)/scan $(BUILD)/global $(BUILD)/place

include tools/scan.mk
include tools/finish.mk
