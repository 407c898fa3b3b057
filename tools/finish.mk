ROUTE_THREADS ?= 8
REPORT_THREADS ?= 4
STREAM = klayout
measure = $(LAYOUT) -threads $(REPORT_THREADS) -exit
FINISH_INPUTS = $(STAGE_INPUTS) flow/corners.tcl flow/check_supply.tcl flow/report_timing.tcl
FINISH_SETTINGS = $(LAYOUT_SETTINGS) ROUTE_THREADS DONT_USE_CELLS MIN_ROUTING_LAYER MAX_ROUTING_LAYER CTS_SETUP_MARGIN \
  ROUTE_SETUP_MARGIN SETUP_FLOOR ROUTE_HOLD_ERROR ROUTE_PORT_HOLD_MARGIN HOLD_MARGIN ECO_MARGINS SETUP_TARGET REPAIR_SLVT ECO_TRIM \
  MEMORY_CLOCK_BRANCH MEMORY_CLOCK_LEAD MEMORY_HOLD_AT_ECO CLOCK_LEAF_CELL
FINAL = $(BUILD)/final/$(DESIGN_TOP)
export LAYOUT_STAGE ?= final
export CROSSING_NAMED
REPORT_DIR = $(BUILD)/$(LAYOUT_STAGE)
REPORT_LAYOUT = $(REPORT_DIR)/$(DESIGN_TOP)

.PHONY: cts route eco final gds route-picture unit-picture clock-report crossing-report crossing-report-bad \
  finish-reports signoff clean-finish

cts: $(BUILD)/cts/$(DESIGN_TOP).odb
route: $(BUILD)/route/$(DESIGN_TOP).odb
eco: $(BUILD)/eco/$(DESIGN_TOP).odb
final: $(FINAL).odb
gds: $(FINAL).gds
route-picture: $(FINAL).png
unit-picture: $(FINAL)_units.png

$(STAMP_DIR)/cts: $(BUILD)/place/$(DESIGN_TOP).odb $(FINISH_INPUTS) flow/cts.tcl flow/memory_feed.tcl flow/memory_branch.tcl \
  flow/spare_reach.tcl FORCE
	$(call stamp,$(FINISH_SETTINGS))

$(BUILD)/cts/$(DESIGN_TOP).odb: $(STAMP_DIR)/cts
	mkdir -p $(@D)
	$(call lay_out,$(ROUTE_THREADS)) flow/cts.tcl > $(@D)/cts.log 2>&1 || (tail -30 $(@D)/cts.log; exit 1)
	grep -h "memory clock" $(@D)/cts.log | sort -n -k5 | sed -n '1p;$$p'
	cat $(@D)/timing.rpt

$(STAMP_DIR)/route: $(BUILD)/cts/$(DESIGN_TOP).odb $(FINISH_INPUTS) flow/route.tcl flow/port_buffers.tcl flow/power_recovery.tcl \
  flow/spare_reach.tcl FORCE
	$(call stamp,$(FINISH_SETTINGS))

$(BUILD)/route/$(DESIGN_TOP).odb: $(STAMP_DIR)/route
	mkdir -p $(@D)
	$(call lay_out,$(ROUTE_THREADS)) flow/route.tcl > $(@D)/route.log 2>&1 || (tail -30 $(@D)/route.log; exit 1)
	cat $(@D)/global_timing.rpt

$(STAMP_DIR)/eco: $(BUILD)/route/$(DESIGN_TOP).odb $(FINISH_INPUTS) $(wildcard $(dir $(SDC_FILE))dme_*.sdc) \
  flow/eco.tcl flow/eco_setup.tcl flow/hold_trim.tcl FORCE
	$(call stamp,$(FINISH_SETTINGS))

# Hold rounds on extracted wires, one for each margin of ECO_MARGINS, the functional mode at FF then
# shift, each with edits followed by a setup session in the functional mode at SS. With ECO_TRIM at 1, the
# hold trim pass follows, measured in three sessions, and one more round at the full margin.
ECO_ROUNDS = $(shell seq $(words $(ECO_MARGINS)))
TRIM_ROUND = $(words 0 $(ECO_MARGINS))
define eco_round
for mode in func shift; do \
  export ECO_MODE=$$mode ECO_ROUND=$(1); \
  $(call lay_out,$(ROUTE_THREADS)) flow/eco.tcl > $(@D)/eco_$${mode}_$(1).log 2>&1 \
    || { tail -30 $(@D)/eco_$${mode}_$(1).log; exit 1; }; \
  grep -h "^routed:" $(@D)/eco_$${mode}_$(1).log; \
  if [ -s $(@D)/new_cells_$${mode}_$(1).txt ]; then \
    $(call lay_out,$(REPORT_THREADS)) flow/eco_setup.tcl > $(@D)/eco_setup_$${mode}_$(1).log 2>&1 \
      || { grep -h "^eco setup" $(@D)/eco_setup_$${mode}_$(1).log; tail -5 $(@D)/eco_setup_$${mode}_$(1).log; exit 1; }; \
    grep -h "^eco setup" $(@D)/eco_setup_$${mode}_$(1).log; \
  fi; \
done
endef

$(BUILD)/eco/$(DESIGN_TOP).odb: $(STAMP_DIR)/eco
	mkdir -p $(@D)
	rm -f $(@D)/*
	cp $(BUILD)/route/$(DESIGN_TOP).odb $(BUILD)/route/$(DESIGN_TOP).def $(@D)/
	for round in $(ECO_ROUNDS); do $(call eco_round,$$round); done
	if [ "$(ECO_TRIM)" = 1 ]; then \
	  for session in func_FF shift_FF func_SS; do \
	    TRIM_STEP=measure TRIM_MODE=$${session%_*} TRIM_CORNER=$${session#*_} $(call lay_out,$(REPORT_THREADS)) \
	      flow/hold_trim.tcl > $(@D)/trim_$$session.log 2>&1 || { tail -20 $(@D)/trim_$$session.log; exit 1; }; \
	    grep -h "^hold trim" $(@D)/trim_$$session.log; \
	  done; \
	  TRIM_STEP=apply $(call lay_out,$(ROUTE_THREADS)) flow/hold_trim.tcl > $(@D)/trim_apply.log 2>&1 \
	    || { tail -20 $(@D)/trim_apply.log; exit 1; }; \
	  grep -h "^hold trim" $(@D)/trim_apply.log; \
	  $(call eco_round,$(TRIM_ROUND)); \
	fi
	touch $@
	cat $(@D)/hold_*.rpt

$(STAMP_DIR)/final: $(BUILD)/eco/$(DESIGN_TOP).odb $(FINISH_INPUTS) flow/finish.tcl FORCE
	$(call stamp,$(FINISH_SETTINGS))

$(FINAL).odb: $(STAMP_DIR)/final
	mkdir -p $(@D)
	$(call lay_out,$(ROUTE_THREADS)) flow/finish.tcl > $(@D)/finish.log 2>&1 || (tail -30 $(@D)/finish.log; exit 1)
	cat $(@D)/timing.rpt $(@D)/hold.rpt

# layout stream
# The technology file is written with absolute LEF paths, so that the DEF's vias are found wherever
# the DEF lies. The register files have no drawn view, so their cells may stay empty.
$(BUILD)/final/klayout.lyt: $(PLATFORM_DIR)/KLayout/asap7.lyt
	mkdir -p $(@D)
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $< --output $@ \
	  --lef-files $(LEF_FILES) $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
	  --reference-dir $(BUILD_DIR)/final

$(STAMP_DIR)/gds: $(FINAL).odb $(BUILD)/final/klayout.lyt FORCE
	$(call stamp,STREAM FLOW_HOME PLATFORM_DIR DESIGN_TOP)

$(FINAL).gds: $(STAMP_DIR)/gds
	GDS_ALLOW_EMPTY='fake.*' $(STREAM) -zz -rd design_name=$(DESIGN_TOP) -rd in_def=$(abspath $(FINAL).def) \
	  -rd in_files="$(PLATFORM_DIR)/gds/asap7sc7p5t_28_L_220121a.gds $(PLATFORM_DIR)/gds/asap7sc7p5t_28_SL_220121a.gds" \
	  -rd seal_file= -rd layer_map= -rd tech_file=$(abspath $(BUILD)/final/klayout.lyt) \
	  -rd out_file=$(abspath $@) -r $(FLOW_HOME)/util/def2stream.py > $(@D)/stream.log 2>&1 \
	  || (tail -20 $(@D)/stream.log; rm -f $@; exit 1)

$(STAMP_DIR)/route_picture: $(FINAL).odb flow/route_picture.tcl FORCE
	$(call stamp,$(PICTURE_SETTINGS) PLATFORM_DIR)

$(FINAL).png: $(STAMP_DIR)/route_picture
	$(draw) flow/route_picture.tcl > $(@D)/picture.log 2>&1 || (tail -20 $(@D)/picture.log; exit 1)

# The script draws the layout with its cells coloured by unit and writes the legend as a drawing, which is
# appended below it.
$(STAMP_DIR)/unit_picture: $(FINAL).odb flow/unit_picture.tcl FORCE
	$(call stamp,$(PICTURE_SETTINGS) PLATFORM_DIR)

$(FINAL)_units.png: $(STAMP_DIR)/unit_picture
	$(draw) flow/unit_picture.tcl > $(@D)/unit_picture.log 2>&1 || (tail -20 $(@D)/unit_picture.log; exit 1)
	convert $(FINAL)_units_layout.png mvg:$(FINAL)_units_legend.mvg -append +repage -depth 8 $@

# clock and crossing reports
# LAYOUT_STAGE names the layout that the reports read, the final layout unless another stage is given.
# Each mode and corner is timed in a session of its own, as sign-off does.
clock-report: $(REPORT_LAYOUT).odb
	status=0; \
	for mode in func shift; do for corner in SS FF; do \
	  REPORT_MODE=$$mode REPORT_CORNER=$$corner $(measure) scripts/clock_report.tcl \
	    > $(REPORT_DIR)/clock_report_$${mode}_$$corner.log 2>&1 || status=1; \
	  grep -h "^clock report" $(REPORT_DIR)/clock_report_$${mode}_$$corner.log; \
	done; done; \
	cat $(REPORT_DIR)/clock_report_*.txt > $(REPORT_DIR)/clock_report.txt; exit $$status

# The report's budget line must name the level's period.
crossing_period = grep -q "period, $$(printf %.1f $(CLOCK_PERIOD)) ps" $(1) \
  || { echo "crossing report: budget is not the grade's period of $(CLOCK_PERIOD) ps"; false; }

crossing-report: $(REPORT_LAYOUT).odb
	status=0; \
	for corner in SS FF; do \
	  REPORT_CORNER=$$corner $(measure) scripts/crossing_report.tcl \
	    > $(REPORT_DIR)/crossing_report_$$corner.log 2>&1 || status=1; \
	done; \
	$(measure) scripts/crossing_report.tcl > $(REPORT_DIR)/crossing_report.log 2>&1 || status=1; \
	cat $(REPORT_DIR)/crossing_report.rst; \
	$(call crossing_period,$(REPORT_DIR)/crossing_report.rst) || status=1; \
	exit $$status

# A budget of 400 ps must fail the report on the divided-clock pairs.
crossing-report-bad: $(REPORT_LAYOUT).odb
	mkdir -p $(REPORT_DIR)/crossing_bad
	for corner in SS FF; do \
	  CROSSING_BUDGET=400 CROSSING_REPORT_DIR=$(abspath $(REPORT_DIR))/crossing_bad REPORT_CORNER=$$corner \
	    $(measure) scripts/crossing_report.tcl > $(REPORT_DIR)/crossing_bad/report_$$corner.log 2>&1 || exit 1; \
	done
	! CROSSING_BUDGET=400 CROSSING_REPORT_DIR=$(abspath $(REPORT_DIR))/crossing_bad $(measure) scripts/crossing_report.tcl \
	  > $(REPORT_DIR)/crossing_bad/report.log 2>&1
	grep -E '^crossing report: [0-9]+ failures' $(REPORT_DIR)/crossing_bad/report.log
	@echo "crossing report bad input: rejected"
	sed 's/^period, \([0-9]*\)\.\([0-9]\) ps\./period, 1\1.\2 ps./' $(REPORT_DIR)/crossing_report.rst \
	  > $(REPORT_DIR)/crossing_bad/period.rst
	test "$$(diff $(REPORT_DIR)/crossing_report.rst $(REPORT_DIR)/crossing_bad/period.rst | grep -c '^>')" = 1
	! { $(call crossing_period,$(REPORT_DIR)/crossing_bad/period.rst); } > $(REPORT_DIR)/crossing_bad/period.log
	grep -q "^crossing report: budget is not the grade's period" $(REPORT_DIR)/crossing_bad/period.log
	@echo "crossing report budget line of another period: rejected"

finish-reports: clock-report crossing-report

# sign-off from a clean checkout
# Both levels are built and signed in turn, the 1228.8 MHz grade then dme. For each, the flow runs to GDS
# with its pictures, the sign-off command runs on it, then the layout scripts on its final layout and the
# benches' four-state runs on its netlist. The grade must then be the release 3.1 layout by its DEF checksum,
# and dme keep the grade's pins, outline, macros and LEF. Every check and script runs, and the target fails at the
# end if any of them failed. Each level's run writes its figures to runs/signoff.csv, which is committed with
# the run's record. The functional and metal-only ECO stages of tools/patch.mk and tools/metal.mk are not
# part of it.
# The grade goes first, so that its --release run can start while dme is signed. Each level's make starts
# without this make's SYNTH_DIR, which names dme's synthesis folder and would stand in the grade's.
SIGNOFF_FLAGS ?= --record -j 8
SIGNOFF_LEVELS = dme-1229 dme
signoff:
	status=0; \
	for level in $(SIGNOFF_LEVELS); do env -u SYNTH_DIR $(MAKE) signoff-level GRADE=$$level || status=1; done; \
	$(MAKE) lanes-check lanes-check-bad || status=1; \
	$(MAKE) grade-layout-check grade-layout-check-bad || status=1; \
	env -u SYNTH_DIR $(MAKE) dme-compatibility GRADE=dme || status=1; \
	exit $$status

.PHONY: signoff-level
signoff-level:
	$(MAKE) clean clean-finish clean-handoff clean-metal
	$(MAKE) gds route-picture unit-picture
	status=0; \
	signoff run signoff/$(GRADE).toml $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) clock-report || status=1; \
	$(MAKE) crossing-report CROSSING_NAMED='u_energy.align_restart* u_report.header_sequence*' || status=1; \
	$(MAKE) crossing-report-bad || status=1; \
	$(MAKE) handoff || status=1; \
	$(MAKE) hold-buffers || status=1; \
	$(MAKE) hold-correlation SIGNOFF_TIMING=build/signoff/$(GRADE)/timing || status=1; \
	$(MAKE) memory-hold memory-hold-bad || status=1; \
	$(MAKE) hold-buffers-bad || status=1; \
	$(MAKE) vt-share || status=1; \
	$(MAKE) scan-check xcheck CHECK_NETLIST=$(FINAL).v || status=1; \
	$(MAKE) reference-check reference-check-bad || status=1; \
	$(MAKE) spare-report || status=1; \
	$(MAKE) spare-report-far spare-picture || status=1; \
	$(MAKE) -j 4 align-four-state align-four-state-netlist ALIGN_NETLIST=$(FINAL).v || status=1; \
	$(MAKE) -j 4 sequence-four-state sequence-four-state-netlist SEQUENCE_NETLIST=$(FINAL).v || status=1; \
	$(MAKE) -j 4 sequence-base-bad || status=1; \
	$(MAKE) -j 4 lanes-four-state lanes-four-state-netlist LANES_NETLIST=$(FINAL).v || status=1; \
	$(MAKE) -j 2 lanes-faulty-bad || status=1; \
	exit $$status

clean-finish:
	rm -rf $(BUILD)/cts $(BUILD)/route $(BUILD)/eco $(BUILD)/final
	rm -f $(addprefix $(STAMP_DIR)/,cts route eco final gds route_picture unit_picture)

# setup paths in the functional mode at the slow corner: a slack histogram, the worst endpoints, and the
# port path into out_space with the register paths behind it, cell by cell
.PHONY: setup-trace
setup-trace: $(REPORT_LAYOUT).odb
	REPORT_CORNER=SS $(measure) scripts/setup_trace.tcl > $(REPORT_DIR)/setup_trace_SS.log 2>&1 \
	  || (tail -5 $(REPORT_DIR)/setup_trace_SS.log; exit 1)
	grep -h "^setup trace" $(REPORT_DIR)/setup_trace_SS.log

# baseline of a grade on an earlier layout
# The final layout of BASELINE_BUILD with the extracted wires of its sign-off run, timed with this grade's
# constraints in both modes at SS and FF, by clock, crossing and port class, with the worst path of each.
BASELINE_BUILD ?= build
BASELINE_SIGNOFF ?= build/signoff/dme
BASELINE_DIR = $(BUILD)/baseline
.PHONY: grade-baseline
grade-baseline:
	mkdir -p $(BASELINE_DIR)
	status=0; \
	for mode in func shift; do for corner in SS FF; do \
	  REPORT_MODE=$$mode REPORT_CORNER=$$corner BASELINE_DIR=$(abspath $(BASELINE_DIR)) \
	    BASELINE_ODB=$(abspath $(BASELINE_BUILD))/final/$(DESIGN_TOP).odb \
	    BASELINE_SPEF_DIR=$(abspath $(BASELINE_SIGNOFF))/parasitics \
	    $(measure) scripts/grade_baseline.tcl > $(BASELINE_DIR)/$${mode}_$$corner.log 2>&1 || status=1; \
	  grep -h "^baseline" $(BASELINE_DIR)/$${mode}_$$corner.log; \
	done; done; exit $$status

