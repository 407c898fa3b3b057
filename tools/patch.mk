# functional ECO
# A patch in eco/ is applied to a copy of the sources, which is synthesized, and its changed registers'
# cones are copied into the final database. Each stage writes a database of its own under build/patch_STAGE.
# Release 1.2 last ran these stages. Name the next patch, its changed registers and the units that they
# lie in on make's command line, for example PATCH=eco/NAME.patch PATCH_CHANGED=eco/NAME_registers.txt
# PATCH_UNITS="u_msg_in. u_energy.". The patched copy and its synthesis need PATCH alone, which the
# metal-only ECO of tools/metal.mk also uses.
PATCH ?=
PATCH_CHANGED ?=
PATCH_UNITS ?=
PATCH_SOURCE = $(BUILD)/patch_source
PATCH_SOURCE_DIRS = rtl model tb tests
PATCH_RTL_FILES = $(addprefix $(abspath $(PATCH_SOURCE))/,$(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))"))
PATCH_FINAL = $(BUILD)/patch_final/$(DESIGN_TOP)
PATCH_STAGES = insert place clock route repair final
PATCH_SYNTH_EFFORT = high

.PHONY: patch-check patch-cones-check patch-source patch-synth $(addprefix patch-,$(PATCH_STAGES)) patch-gds patch-picture patch-unit-picture \
  clean-patch

patch-source: $(PATCH_SOURCE)/design.json
patch-synth: $(BUILD)/patch_synth/$(DESIGN_TOP).v
$(foreach stage,$(PATCH_STAGES),$(eval patch-$(stage): $(BUILD)/patch_$(stage)/$(DESIGN_TOP).odb))
patch-gds: $(PATCH_FINAL).gds

# patched copy
# The copy's design file names its sources from the project's root, so that sign-off reads them there.
patch-check:
	@test -n "$(PATCH)" -a -f "$(PATCH)" || (echo "error: give PATCH, the patch of the sources"; exit 1)

patch-cones-check: patch-check
	@test -n "$(PATCH_CHANGED)" -a -n "$(PATCH_UNITS)" \
	  || (echo "error: give PATCH_CHANGED and PATCH_UNITS for a functional ECO"; exit 1)

$(STAMP_DIR)/patch_source: $(PATCH) design.json $(shell find $(PATCH_SOURCE_DIRS) -type f) FORCE | patch-check
	$(call stamp,PATCH_SOURCE_DIRS)

$(PATCH_SOURCE)/design.json: $(STAMP_DIR)/patch_source
	rm -rf $(PATCH_SOURCE)
	mkdir -p $(PATCH_SOURCE)
	cp -r $(PATCH_SOURCE_DIRS) design.json $(PATCH_SOURCE)/
	patch -p1 --forward --no-backup-if-mismatch -d $(PATCH_SOURCE) < $(PATCH)
	python3 eco/design_paths.py $(PATCH_SOURCE)/design.json $(PATCH_SOURCE) > $@.part
	mv $@.part $@

# patched synthesis
# The synthesis rule of the Makefile runs again with the copy's sources, in a make of its own.
ifneq ($(abspath $(SYNTH_DIR)),$(abspath $(BUILD)/patch_synth))
$(BUILD)/patch_synth/$(DESIGN_TOP).v: $(PATCH_SOURCE)/design.json FORCE
	$(MAKE) synth SYNTH_DIR=$(BUILD)/patch_synth RTL_FILES="$(PATCH_RTL_FILES)" SYNTH_EFFORT=$(PATCH_SYNTH_EFFORT)
endif

# cones into the frozen database
$(STAMP_DIR)/patch_insert: $(FINAL).odb $(FINAL).def $(SYNTH_DIR)/$(DESIGN_TOP).v $(BUILD)/patch_synth/$(DESIGN_TOP).v \
  eco/cones.py $(PATCH_CHANGED) eco/insert.tcl flow/setup.tcl FORCE | patch-cones-check
	$(call stamp,lay_out LIB_FILES SCAN_FLOP_MAP)

$(BUILD)/patch_insert/$(DESIGN_TOP).odb: $(STAMP_DIR)/patch_insert
	mkdir -p $(@D)
	python3 eco/cones.py --old $(SYNTH_DIR)/$(DESIGN_TOP).v --new $(BUILD)/patch_synth/$(DESIGN_TOP).v \
	  --def $(FINAL).def --liberty $(LIB_FILES) --changed $(PATCH_CHANGED) --units $(PATCH_UNITS) \
	  --output $(@D)/edits.tcl > $(@D)/cones.log 2>&1 || (tail -5 $(@D)/cones.log; exit 1)
	cat $(@D)/cones.log
	$(call lay_out,$(THREADS)) eco/insert.tcl > $(@D)/insert.log 2>&1 || (tail -30 $(@D)/insert.log; exit 1)
	grep -h "^patch:" $(@D)/insert.log

# later stages
# Each reads the database of the stage before it.
PATCH_PREVIOUS_place = insert
PATCH_PREVIOUS_clock = place
PATCH_PREVIOUS_route = clock
PATCH_PREVIOUS_repair = route
PATCH_PREVIOUS_final = repair
PATCH_THREADS_place = $(THREADS)
PATCH_THREADS_clock = $(THREADS)
PATCH_THREADS_route = $(ROUTE_THREADS)
PATCH_THREADS_repair = $(ROUTE_THREADS)
PATCH_THREADS_final = $(ROUTE_THREADS)

define patch_stage
$(STAMP_DIR)/patch_$(1): $(BUILD)/patch_$(PATCH_PREVIOUS_$(1))/$(DESIGN_TOP).odb eco/$(1).tcl $(FINISH_INPUTS) \
  $(wildcard $(dir $(SDC_FILE))dme_func.sdc) FORCE
	$$(call stamp,$(FINISH_SETTINGS))

$(BUILD)/patch_$(1)/$(DESIGN_TOP).odb: $(STAMP_DIR)/patch_$(1)
	mkdir -p $$(@D)
	$$(call lay_out,$(PATCH_THREADS_$(1))) eco/$(1).tcl > $$(@D)/$(1).log 2>&1 || (tail -30 $$(@D)/$(1).log; exit 1)
	grep -h "^patch" $$(@D)/$(1).log || true
endef
$(foreach stage,place clock route repair final,$(eval $(call patch_stage,$(stage))))

# layout stream of the patched layout
$(BUILD)/patch_final/klayout.lyt: $(PLATFORM_DIR)/KLayout/asap7.lyt
	mkdir -p $(@D)
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $< --output $@ \
	  --lef-files $(LEF_FILES) $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
	  --reference-dir $(BUILD_DIR)/patch_final

$(STAMP_DIR)/patch_gds: $(PATCH_FINAL).odb $(BUILD)/patch_final/klayout.lyt FORCE
	$(call stamp,STREAM FLOW_HOME PLATFORM_DIR DESIGN_TOP)

$(PATCH_FINAL).gds: $(STAMP_DIR)/patch_gds
	GDS_ALLOW_EMPTY='fake.*' $(STREAM) -zz -rd design_name=$(DESIGN_TOP) -rd in_def=$(abspath $(PATCH_FINAL).def) \
	  -rd in_files="$(PLATFORM_DIR)/gds/asap7sc7p5t_28_L_220121a.gds $(PLATFORM_DIR)/gds/asap7sc7p5t_28_SL_220121a.gds" \
	  -rd seal_file= -rd layer_map= -rd tech_file=$(abspath $(BUILD)/patch_final/klayout.lyt) \
	  -rd out_file=$(abspath $@) -r $(FLOW_HOME)/util/def2stream.py > $(@D)/stream.log 2>&1 \
	  || (tail -20 $(@D)/stream.log; rm -f $@; exit 1)

# pictures of the patched layout, drawn by the release 1.1 scripts from the ECO's folder
patch-picture: $(PATCH_FINAL).odb
	LAYOUT_STAGE=patch_final $(draw) flow/route_picture.tcl > $(BUILD)/patch_final/picture.log 2>&1 \
	  || (tail -20 $(BUILD)/patch_final/picture.log; exit 1)

patch-unit-picture: $(PATCH_FINAL).odb
	LAYOUT_STAGE=patch_final $(draw) flow/unit_picture.tcl > $(BUILD)/patch_final/unit_picture.log 2>&1 \
	  || (tail -20 $(BUILD)/patch_final/unit_picture.log; exit 1)
	convert $(PATCH_FINAL)_units_layout.png mvg:$(PATCH_FINAL)_units_legend.mvg -append +repage -depth 8 \
	  $(PATCH_FINAL)_units.png

clean-patch:
	rm -rf $(PATCH_SOURCE) $(BUILD)/patch_synth $(addprefix $(BUILD)/patch_,$(PATCH_STAGES))
	rm -f $(addprefix $(STAMP_DIR)/,patch_source patch_synth patch_gds $(addprefix patch_,$(PATCH_STAGES)))
