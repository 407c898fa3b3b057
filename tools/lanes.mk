LANES_DIR = $(BUILD_DIR)/lanes
LANES_RUNS = candidates sweep
LANES_BENCH = $(abspath tests/lanes/dme_lanes_tb.sv)
LANES_SECONDS ?= 900
LANES_MODELS = $(MACRO_MODELS) $(abspath tb/models/synchronizer_flop.sv)

# gate netlist, for example LANES_NETLIST=build/final/dme_top.v
LANES_NETLIST ?=
LANES_NETLIST_PATH = $(abspath $(LANES_NETLIST))

# allocator with the faulty room check
# The faulty sum wraps in LANE_BITS, so it finds room for a PSS span with fewer than three lanes free.
LANES_ALLOCATOR = $(abspath rtl/dme_scheduler_allocator.sv)
LANES_FAULTY_ALLOCATOR = $(LANES_DIR)/faulty/dme_scheduler_allocator.sv
LANES_MENDED_CHECK = assign room_for_pss = lane_next <= LANE_BITS'(LANE_COUNT - 3);
LANES_FAULTY_CHECK = assign room_for_pss = (lane_next + LANE_BITS'(3)) <= LANE_BITS'(LANE_COUNT);
LANES_FAULTY_RTL = $(patsubst $(LANES_ALLOCATOR),$(LANES_FAULTY_ALLOCATOR),$(RTL_FILES))

LANES_RTL_RUNS = $(addprefix lanes-rtl-,$(LANES_RUNS))
LANES_NETLIST_RUNS = $(addprefix lanes-netlist-,$(LANES_RUNS))
LANES_FAULTY_RUNS = $(addprefix lanes-faulty-,$(LANES_RUNS))

.PHONY: lanes-four-state lanes-four-state-netlist lanes-faulty-bad lanes-netlist-input $(LANES_RTL_RUNS) \
  $(LANES_NETLIST_RUNS) $(LANES_FAULTY_RUNS)

# one timed run: design files, run name, log
# The bench ends a failed run with $fatal, so a run passes only with a zero exit, BENCH PASS as its last line
# and no ERROR line. A run stopped after LANES_SECONDS is reported as a time-out.
define lanes_run
start=$$(date +%s.%N); \
timeout $(LANES_SECONDS) $(simulate) $(CELL_MODELS) $(1) $(LANES_BENCH) --top dme_lanes_tb +test=$(2) +period_ns=$(BENCH_PERIOD) \
  > $(3) 2>&1; \
status=$$?; seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
if [ $$status = 0 ] && [ "$$(tail -n 1 $(3))" = "BENCH PASS" ] && ! grep -q '^ERROR' $(3); then result=pass; \
elif [ $$status = 124 ]; then result=time-out; else result=FAIL; fi; \
printf '%-8s %7.1f s  +test=%s\n' $$result $$seconds $(2); \
grep -e '^ERROR' $(3) | head -n 4 | sed 's/^/                    /'; \
echo $$result > $(3).result; \
test $$result = pass
endef

# runs on the rtl
$(LANES_RTL_RUNS): lanes-rtl-%: $(CELL_MODELS)
	@mkdir -p $(LANES_DIR)/rtl
	@$(call lanes_run,$(RTL_FILES) $(LANES_MODELS),$*,$(LANES_DIR)/rtl/$*.log)

lanes-four-state: $(LANES_RTL_RUNS)
	@echo "lanes bench, four states, RTL: $(words $(LANES_RUNS)) runs passed"

# runs on a gate netlist
lanes-netlist-input:
	@test -n "$(LANES_NETLIST)" || (echo "LANES_NETLIST names no netlist"; exit 1)
	@test -f $(LANES_NETLIST_PATH) || (echo "no netlist $(LANES_NETLIST_PATH)"; exit 1)

$(LANES_NETLIST_RUNS): lanes-netlist-%: $(CELL_MODELS) lanes-netlist-input
	@mkdir -p $(LANES_DIR)/netlist
	@$(call lanes_run,$(MACRO_MODELS) $(LANES_NETLIST_PATH),$*,$(LANES_DIR)/netlist/$*.log)

lanes-four-state-netlist: $(LANES_NETLIST_RUNS)
	@echo "lanes bench, four states, $(LANES_NETLIST): $(words $(LANES_RUNS)) runs passed"

# faulty copy of the allocator
# A sed that matches nothing would run the mended allocator under the faulty name, so the copy must differ
# from the source on exactly one line, which carries the faulty check.
$(LANES_FAULTY_ALLOCATOR): $(LANES_ALLOCATOR)
	mkdir -p $(@D)
	sed "s/$(LANES_MENDED_CHECK)/$(LANES_FAULTY_CHECK)/" $< > $@.part
	test "$$(diff $< $@.part | grep -c '^[<>]')" = 2 || (echo "the mended room check is not on exactly one line of $<"; exit 1)
	grep -qF "$(LANES_FAULTY_CHECK)" $@.part
	mv $@.part $@

# Every run must end with the bench's own verdict and its error count, not with a build error, a crash, the
# bench's watchdog or a time-out.
$(LANES_FAULTY_RUNS): lanes-faulty-%: $(CELL_MODELS) $(LANES_FAULTY_ALLOCATOR)
	@mkdir -p $(LANES_DIR)/faulty
	@test "$(words $(filter $(LANES_FAULTY_ALLOCATOR),$(LANES_FAULTY_RTL)))" = 1 \
	  || (echo "RTL_FILES has no $(LANES_ALLOCATOR) to replace"; exit 1)
	@! ( $(call lanes_run,$(LANES_FAULTY_RTL) $(LANES_MODELS),$*,$(LANES_DIR)/faulty/$*.log) )
	@test "$$(cat $(LANES_DIR)/faulty/$*.log.result)" = FAIL
	@grep -q '^BENCH FAIL$$' $(LANES_DIR)/faulty/$*.log || (echo "+test=$* ended with no BENCH FAIL"; exit 1)
	@grep -q '^ERROR [0-9]* errors$$' $(LANES_DIR)/faulty/$*.log || (echo "+test=$* ended with no error count"; exit 1)
	@grep -q '^ERROR cycle [0-9]*, run $*, ' $(LANES_DIR)/faulty/$*.log || (echo "+test=$* failed on no check"; exit 1)
	@! grep -q '^BENCH PASS' $(LANES_DIR)/faulty/$*.log

lanes-faulty-bad: $(LANES_FAULTY_RUNS)
	@echo "lanes bench, four states, faulty room check: rejected"
