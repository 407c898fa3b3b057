# chip hand-off
# The block as a hard macro for chip integration, from the final layout. Each resolved SDC and each Liberty
# model is written in a layout session of its own, one mode and one corner, and every model is timed at a
# top against the full netlist in the same context before the target passes.
HANDOFF = $(BUILD)/handoff
HANDOFF_WORK = $(BUILD)/handoff_work
HANDOFF_VIEWS = func_SS func_FF shift_SS shift_FF
HANDOFF_SPEF = $(HANDOFF)/$(DESIGN_TOP)_SS_FF.spef
HANDOFF_FILES = $(HANDOFF)/$(DESIGN_TOP).gds $(HANDOFF)/$(DESIGN_TOP).lef $(HANDOFF)/$(DESIGN_TOP).v \
  $(HANDOFF)/$(DESIGN_TOP)_physical.v $(HANDOFF_SPEF) \
  $(foreach view,$(HANDOFF_VIEWS),$(HANDOFF)/$(DESIGN_TOP)_$(view).sdc $(HANDOFF)/$(DESIGN_TOP)_$(view).lib)
HANDOFF_CHECKS = $(foreach view,$(HANDOFF_VIEWS),$(HANDOFF_WORK)/check_$(view).log)
HANDOFF_CONSTRAINTS = constraints/dme_func.sdc constraints/dme_shift.sdc

# The check's own files stay, so that a later run redoes only what changed.
.SECONDARY: $(foreach view,$(HANDOFF_VIEWS),$(addprefix $(HANDOFF_WORK)/,netlist_$(view).tsv signed_$(view).tsv \
  top_$(view).v netlist_context_$(view).sdc top_context_$(view).sdc))

# A session sees the hand-off folders, and the mode and corner of a view such as func_SS.
handoff_session = HANDOFF_DIR=$(abspath $(HANDOFF)) HANDOFF_WORK_DIR=$(abspath $(HANDOFF_WORK)) \
  HANDOFF_MODE=$(word 1,$(subst _, ,$(1))) HANDOFF_CORNER=$(word 2,$(subst _, ,$(1))) $(2) $(measure)
check_model = $(call handoff_session,$(1),HANDOFF_SIDE=model HANDOFF_LIBERTY=$(abspath $(2)) \
  HANDOFF_CHECK_SDC=$(abspath $(HANDOFF_WORK)/top_context_$(1).sdc) HANDOFF_WRAPPER=$(abspath $(HANDOFF_WORK)/top_$(1).v) \
  HANDOFF_FIGURES=$(abspath $(HANDOFF_WORK)/netlist_$(1).tsv) HANDOFF_SIGNED=$(abspath $(HANDOFF_WORK)/signed_$(1).tsv) \
  HANDOFF_REPORT=$(abspath $(3)) $(4)) scripts/handoff_check.tcl

# Each bad-input run must fail with the check's own verdict, not with a crash or a missing file.
handoff_expect_failure = ! ( $(1) ) > $(2) 2>&1 && grep -q '$(3)' $(2) && grep -E '^(fail|fault|handoff)' $(2) | head -4

.PHONY: handoff handoff-check handoff-check-bad clean-handoff

handoff: $(HANDOFF_FILES) $(HANDOFF_CHECKS)
	@grep -h '^handoff abstract' $(HANDOFF_WORK)/layout.log
	@grep -h '^handoff check' $(HANDOFF_CHECKS)

handoff-check: $(HANDOFF_CHECKS)
	@grep -hE '^[a-z_]+ +[0-9]+ |^(context|not judged|handoff check)' $(HANDOFF_CHECKS) | sed '1i port          bits mode   corner     setup     model    diff      hold     model    diff'

# layout stream
$(HANDOFF)/$(DESIGN_TOP).gds: $(REPORT_LAYOUT).gds
	mkdir -p $(@D)
	cp $< $@

# abstract and netlists
# The abstract check takes each layer's minimum spacing and width from the technology LEF in LEF_FILES.
$(HANDOFF)/$(DESIGN_TOP).lef $(HANDOFF)/$(DESIGN_TOP).v $(HANDOFF)/$(DESIGN_TOP)_physical.v &: $(REPORT_LAYOUT).odb \
  flow/handoff_layout.tcl scripts/handoff_lef_check.py
	mkdir -p $(HANDOFF) $(HANDOFF_WORK)
	$(call handoff_session,,) flow/handoff_layout.tcl > $(HANDOFF_WORK)/layout.log 2>&1 \
	  || (tail -20 $(HANDOFF_WORK)/layout.log; exit 1)
	python3 scripts/handoff_lef_check.py --lef $(HANDOFF)/$(DESIGN_TOP).lef --def $(REPORT_LAYOUT).def \
	  >> $(HANDOFF_WORK)/layout.log 2>&1; status=$$?; grep -E '^(physical|abstract|fault|handoff)' $(HANDOFF_WORK)/layout.log; \
	  if [ $$status -ne 0 ]; then rm -f $(HANDOFF)/$(DESIGN_TOP).lef; exit 1; fi

# parasitics
# The kit has one set of RC rules, which serves the slow and the fast corner alike, so one extraction
# stands for both and its name says so.
$(HANDOFF_SPEF): $(REPORT_LAYOUT).spef
	mkdir -p $(@D)
	{ echo "// $(DESIGN_TOP): one extraction with the kit's only RC rules, for the SS and the FF corner alike"; cat $<; } > $@.part
	mv $@.part $@

# resolved constraints and the port context of the check
$(HANDOFF)/$(DESIGN_TOP)_%.sdc $(HANDOFF_WORK)/netlist_context_%.sdc $(HANDOFF_WORK)/top_context_%.sdc &: \
  $(REPORT_LAYOUT).odb $(REPORT_LAYOUT).spef $(HANDOFF_CONSTRAINTS) flow/handoff_constraints.tcl
	mkdir -p $(HANDOFF) $(HANDOFF_WORK)
	$(call handoff_session,$*,) flow/handoff_constraints.tcl > $(HANDOFF_WORK)/constraints_$*.log 2>&1 \
	  || (tail -20 $(HANDOFF_WORK)/constraints_$*.log; exit 1)
	grep -h '^reference' $(HANDOFF_WORK)/constraints_$*.log

# timing models
# From the mode's constraints without set_driving_cell, whose delay on the clock port the model would
# count into every arc.
$(HANDOFF)/$(DESIGN_TOP)_%.lib: $(REPORT_LAYOUT).odb $(REPORT_LAYOUT).spef $(HANDOFF_CONSTRAINTS) flow/handoff_model.tcl
	mkdir -p $(HANDOFF) $(HANDOFF_WORK)
	grep -v '^\s*set_driving_cell' constraints/dme_$(word 1,$(subst _, ,$*)).sdc > $(HANDOFF_WORK)/model_$*.sdc
	! grep -q set_driving_cell $(HANDOFF_WORK)/model_$*.sdc
	$(call handoff_session,$*,HANDOFF_MODEL_SDC=$(abspath $(HANDOFF_WORK)/model_$*.sdc)) flow/handoff_model.tcl \
	  > $(HANDOFF_WORK)/model_$*.log 2>&1 || (tail -20 $(HANDOFF_WORK)/model_$*.log; rm -f $@; exit 1)
	test -s $@

# full netlist
# Timed twice from the hand-off files: with the resolved constraints, for the record, and in the port
# context that the model is timed in. The second run also writes the top that holds the model.
$(HANDOFF_WORK)/netlist_%.tsv $(HANDOFF_WORK)/signed_%.tsv $(HANDOFF_WORK)/top_%.v &: $(HANDOFF)/$(DESIGN_TOP).v \
  $(HANDOFF_SPEF) $(HANDOFF)/$(DESIGN_TOP)_%.sdc $(HANDOFF_WORK)/netlist_context_%.sdc scripts/handoff_check.tcl
	$(call handoff_session,$*,HANDOFF_SIDE=netlist HANDOFF_CHECK_SDC=$(abspath $(HANDOFF)/$(DESIGN_TOP)_$*.sdc) \
	  HANDOFF_FIGURES=$(abspath $(HANDOFF_WORK)/signed_$*.tsv)) scripts/handoff_check.tcl \
	  > $(HANDOFF_WORK)/signed_$*.log 2>&1 || (tail -20 $(HANDOFF_WORK)/signed_$*.log; exit 1)
	$(call handoff_session,$*,HANDOFF_SIDE=netlist HANDOFF_CHECK_SDC=$(abspath $(HANDOFF_WORK)/netlist_context_$*.sdc) \
	  HANDOFF_FIGURES=$(abspath $(HANDOFF_WORK)/netlist_$*.tsv) HANDOFF_WRAPPER=$(abspath $(HANDOFF_WORK)/top_$*.v)) \
	  scripts/handoff_check.tcl > $(HANDOFF_WORK)/netlist_$*.log 2>&1 || (tail -20 $(HANDOFF_WORK)/netlist_$*.log; exit 1)

# model against netlist
# The log is kept only when the comparison passes, so that a failed view is checked again.
$(HANDOFF_WORK)/check_%.log: $(HANDOFF)/$(DESIGN_TOP)_%.lib $(HANDOFF_WORK)/netlist_%.tsv $(HANDOFF_WORK)/top_context_%.sdc \
  scripts/handoff_check.tcl
	$(call check_model,$*,$<,$(HANDOFF_WORK)/check_$*.txt,) > $@.part 2>&1; status=$$?; \
	  grep -E '^(port|fail|not judged|context|handoff)|^[a-z_]+ +[0-9]+ ' $@.part; \
	  if [ $$status -ne 0 ]; then exit 1; fi
	mv $@.part $@

# A model with one arc 5 ps off, and a tolerance below the models' own error, must both fail the
# comparison, and an abstract without its M8 supply shapes, or with a slit through its M3 obstruction,
# the abstract check.
handoff-check-bad: $(HANDOFF)/$(DESIGN_TOP)_func_SS.lib $(HANDOFF_WORK)/netlist_func_SS.tsv \
  $(HANDOFF_WORK)/top_context_func_SS.sdc $(HANDOFF)/$(DESIGN_TOP).lef
	mkdir -p $(HANDOFF_WORK)/bad
	python3 scripts/handoff_alter_arc.py --liberty $(HANDOFF)/$(DESIGN_TOP)_func_SS.lib --pin smp_valid \
	  --timing-type setup_rising --add 5 --output $(HANDOFF_WORK)/bad/arc.lib
	$(call handoff_expect_failure,$(call check_model,func_SS,$(HANDOFF_WORK)/bad/arc.lib,$(HANDOFF_WORK)/bad/arc.txt,),$(HANDOFF_WORK)/bad/arc.log,^fail: smp_valid over)
	$(call handoff_expect_failure,$(call check_model,func_SS,$(HANDOFF)/$(DESIGN_TOP)_func_SS.lib,$(HANDOFF_WORK)/bad/tolerance.txt,HANDOFF_TOLERANCE=0.05),$(HANDOFF_WORK)/bad/tolerance.log,^handoff check func SS: FAIL)
	sed '/^      LAYER M8 ;/,/^    END/{/^    END/!d}' $(HANDOFF)/$(DESIGN_TOP).lef > $(HANDOFF_WORK)/bad/supply.lef
	$(call handoff_expect_failure,python3 scripts/handoff_lef_check.py --lef $(HANDOFF_WORK)/bad/supply.lef --def $(REPORT_LAYOUT).def,$(HANDOFF_WORK)/bad/supply.log,^fault: supply pin VDD has no shape on M8)
	sed -E '/^    LAYER M3 ;/{n;s/^( +RECT +)(\S+) (\S+) (\S+) (\S+) ;/\1\2 \3 90 \5 ;\n\1 90.1 \3 \4 \5 ;/}' \
	  $(HANDOFF)/$(DESIGN_TOP).lef > $(HANDOFF_WORK)/bad/gap.lef
	$(call handoff_expect_failure,python3 scripts/handoff_lef_check.py --lef $(HANDOFF_WORK)/bad/gap.lef --def $(REPORT_LAYOUT).def,$(HANDOFF_WORK)/bad/gap.log,^fault: M3 obstruction leaves)
	@echo "hand-off check bad inputs: all four rejected"

clean-handoff:
	rm -rf $(HANDOFF) $(HANDOFF_WORK)
