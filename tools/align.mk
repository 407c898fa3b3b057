ALIGN_DIR = $(BUILD_DIR)/align
ALIGN_RUNS = phases masks pairs neighbours first_edge queued workload
ALIGN_BENCH = $(abspath tests/align/dme_align_tb.sv)
ALIGN_MODEL = $(abspath model/dme_model.sv)
ALIGN_SECONDS ?= 900

# rtl with its memory and synchronizer models
ALIGN_RTL = $(RTL_FILES) $(MACRO_MODELS) $(abspath tb/models/synchronizer_flop.sv)

# gate netlist, for example ALIGN_NETLIST=build/final/dme_top.v
ALIGN_NETLIST ?=
ALIGN_NETLIST_PATH = $(abspath $(ALIGN_NETLIST))

ALIGN_RTL_RUNS = $(addprefix align-rtl-,$(ALIGN_RUNS))
ALIGN_NETLIST_RUNS = $(addprefix align-netlist-,$(ALIGN_RUNS))

.PHONY: align-four-state align-four-state-netlist align-four-state-bad align-netlist-input $(ALIGN_RTL_RUNS) \
  $(ALIGN_NETLIST_RUNS)

# one timed run: design files, bench, run name, log
# Both designs take the kit cell models, since the RTL instantiates kit cells too. The simulator exits 0 on
# the bench's failure verdict, so a run passes only with a zero exit, BENCH PASS as its last line and no ERROR
# line. A run stopped after ALIGN_SECONDS is reported as a time-out.
define align_run
start=$$(date +%s.%N); \
timeout $(ALIGN_SECONDS) $(simulate) $(CELL_MODELS) $(1) $(ALIGN_MODEL) $(2) --top dme_align_tb +test=$(3) +period_ns=$(BENCH_PERIOD) \
  > $(4) 2>&1; \
status=$$?; seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
if [ $$status = 0 ] && [ "$$(tail -n 1 $(4))" = "BENCH PASS" ] && ! grep -q '^ERROR' $(4); then result=pass; \
elif [ $$status = 124 ]; then result=time-out; else result=FAIL; fi; \
printf '%-8s %7.1f s  +test=%s\n' $$result $$seconds $(3); \
grep -e '^FIGURE' -e '^ERROR' $(4) | head -n 6 | sed 's/^/                    /'; \
test $$result = pass
endef

# runs on the RTL
$(ALIGN_RTL_RUNS): align-rtl-%: $(CELL_MODELS)
	@mkdir -p $(ALIGN_DIR)/rtl
	@$(call align_run,$(ALIGN_RTL),$(ALIGN_BENCH),$*,$(ALIGN_DIR)/rtl/$*.log)

align-four-state: $(ALIGN_RTL_RUNS)
	@echo "align bench, four states, RTL: $(words $(ALIGN_RUNS)) runs passed"

# runs on a gate netlist
align-netlist-input:
	@test -n "$(ALIGN_NETLIST)" || (echo "ALIGN_NETLIST names no netlist"; exit 1)
	@test -f $(ALIGN_NETLIST_PATH) || (echo "no netlist $(ALIGN_NETLIST_PATH)"; exit 1)

$(ALIGN_NETLIST_RUNS): align-netlist-%: $(CELL_MODELS) align-netlist-input
	@mkdir -p $(ALIGN_DIR)/netlist
	@$(call align_run,$(MACRO_MODELS) $(ALIGN_NETLIST_PATH),$(ALIGN_BENCH),$*,$(ALIGN_DIR)/netlist/$*.log)

align-four-state-netlist: $(ALIGN_NETLIST_RUNS)
	@echo "align bench, four states, $(ALIGN_NETLIST): $(words $(ALIGN_RUNS)) runs passed"

# bench that expects each restart one edge late
$(ALIGN_DIR)/bad/dme_align_tb.sv: tests/align/dme_align_tb.sv
	mkdir -p $(@D)
	sed '/return moved + ((edge_number(moved) % 2 != 0)/s/? 5 : 4)/? 6 : 5)/' $< > $@.part
	test "$$(diff $< $@.part | grep -c '^[<>]')" = 2 || (echo "the restart edge is not on exactly one line of $<"; exit 1)
	grep -q '? 6 : 5);' $@.part
	mv $@.part $@

# The late expectation must fail the phases run with the bench's own verdict, not a crash, a time-out or a
# missing file.
align-four-state-bad: $(CELL_MODELS) $(ALIGN_DIR)/bad/dme_align_tb.sv
	@! ( $(call align_run,$(ALIGN_RTL),$(abspath $(ALIGN_DIR)/bad/dme_align_tb.sv),phases,$(ALIGN_DIR)/bad/phases.log) )
	@test "$$(tail -n 1 $(ALIGN_DIR)/bad/phases.log)" = "BENCH FAIL"
	@grep -q 'new window began with the sample of edge C - 8, not C - 7' $(ALIGN_DIR)/bad/phases.log
	@echo "align bench, four states, late restart: rejected"
