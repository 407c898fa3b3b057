SEQUENCE_DIR = $(BUILD_DIR)/sequence
SEQUENCE_RUNS = kinds stalled clear reset
SEQUENCE_BENCH = $(abspath tests/sequence/dme_sequence_tb.sv)
SEQUENCE_SECONDS ?= 900

# rtl under test, for example SEQUENCE_RTL="$(PATCH_RTL_FILES)" for the patched copy in build/patch_source
SEQUENCE_RTL ?= $(RTL_FILES)
SEQUENCE_MODELS = $(MACRO_MODELS) $(abspath tb/models/synchronizer_flop.sv)

# gate netlist, for example SEQUENCE_NETLIST=build/patch_final/dme_top.v
SEQUENCE_NETLIST ?=
SEQUENCE_NETLIST_PATH = $(abspath $(SEQUENCE_NETLIST))

# release 2.0 rtl, whose sequence bit is always 0
# It is taken from the release commit, so that the bad input stays release 2.0 once rtl/ carries the bit.
SEQUENCE_BASE_COMMIT = 621c4ee
SEQUENCE_BASE_DIR = $(SEQUENCE_DIR)/release_2_0
SEQUENCE_BASE_RTL = $(addprefix $(SEQUENCE_BASE_DIR)/,$(shell git show $(SEQUENCE_BASE_COMMIT):design.json 2>/dev/null \
  | python3 -c "import json, sys; print(' '.join(json.load(sys.stdin)['files']))" 2>/dev/null))

SEQUENCE_RTL_RUNS = $(addprefix sequence-rtl-,$(SEQUENCE_RUNS))
SEQUENCE_NETLIST_RUNS = $(addprefix sequence-netlist-,$(SEQUENCE_RUNS))
SEQUENCE_BASE_RUNS = $(addprefix sequence-base-,$(SEQUENCE_RUNS))

.PHONY: sequence-four-state sequence-four-state-netlist sequence-base-bad sequence-rtl-input sequence-netlist-input $(SEQUENCE_RTL_RUNS) \
  $(SEQUENCE_NETLIST_RUNS) $(SEQUENCE_BASE_RUNS)

# one timed run: design files, run name, log
# The bench ends a failed run with $fatal, so a run passes only with a zero exit, BENCH PASS as its last line
# and no ERROR line. A run stopped after SEQUENCE_SECONDS is reported as a time-out.
define sequence_run
start=$$(date +%s.%N); \
timeout $(SEQUENCE_SECONDS) $(simulate) $(CELL_MODELS) $(1) $(SEQUENCE_BENCH) --top dme_sequence_tb +test=$(2) +period_ns=$(BENCH_PERIOD) \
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
sequence-rtl-input:
	@test -n "$(strip $(SEQUENCE_RTL))" || (echo "SEQUENCE_RTL names no files"; exit 1)
	@for file in $(SEQUENCE_RTL); do test -f $$file || { echo "no rtl file $$file"; exit 1; }; done

$(SEQUENCE_RTL_RUNS): sequence-rtl-%: $(CELL_MODELS) sequence-rtl-input
	@mkdir -p $(SEQUENCE_DIR)/rtl
	@$(call sequence_run,$(SEQUENCE_RTL) $(SEQUENCE_MODELS),$*,$(SEQUENCE_DIR)/rtl/$*.log)

sequence-four-state: $(SEQUENCE_RTL_RUNS)
	@echo "sequence bench, four states, RTL: $(words $(SEQUENCE_RUNS)) runs passed"

# runs on a gate netlist
sequence-netlist-input:
	@test -n "$(SEQUENCE_NETLIST)" || (echo "SEQUENCE_NETLIST names no netlist"; exit 1)
	@test -f $(SEQUENCE_NETLIST_PATH) || (echo "no netlist $(SEQUENCE_NETLIST_PATH)"; exit 1)

$(SEQUENCE_NETLIST_RUNS): sequence-netlist-%: $(CELL_MODELS) sequence-netlist-input
	@mkdir -p $(SEQUENCE_DIR)/netlist
	@$(call sequence_run,$(MACRO_MODELS) $(SEQUENCE_NETLIST_PATH),$*,$(SEQUENCE_DIR)/netlist/$*.log)

sequence-four-state-netlist: $(SEQUENCE_NETLIST_RUNS)
	@echo "sequence bench, four states, $(SEQUENCE_NETLIST): $(words $(SEQUENCE_RUNS)) runs passed"

# release 2.0 rtl from the release commit
$(SEQUENCE_BASE_DIR)/design.json:
	rm -rf $(SEQUENCE_BASE_DIR)
	mkdir -p $(SEQUENCE_BASE_DIR)
	git archive $(SEQUENCE_BASE_COMMIT) rtl design.json | tar -x -C $(SEQUENCE_BASE_DIR)

# Every run sends two reports or more, so each must end with the bench's own verdict on a header, not with a
# crash, a time-out or a missing file.
$(SEQUENCE_BASE_RUNS): sequence-base-%: $(CELL_MODELS) $(SEQUENCE_BASE_DIR)/design.json
	@mkdir -p $(SEQUENCE_DIR)/base
	@test -n "$(strip $(SEQUENCE_BASE_RTL))" || (echo "no file list at $(SEQUENCE_BASE_COMMIT)"; exit 1)
	@! ( $(call sequence_run,$(SEQUENCE_BASE_RTL) $(SEQUENCE_MODELS),$*,$(SEQUENCE_DIR)/base/$*.log) )
	@test "$$(cat $(SEQUENCE_DIR)/base/$*.log.result)" = FAIL
	@grep -q '^ERROR .*: header seen [0-9a-f]\{8\} (.*), expected [0-9a-f]\{8\} (' $(SEQUENCE_DIR)/base/$*.log \
	  || (echo "+test=$* failed on no header"; exit 1)
	@! grep -q '^BENCH PASS' $(SEQUENCE_DIR)/base/$*.log

sequence-base-bad: $(SEQUENCE_BASE_RUNS)
	@echo "sequence bench bad input: rejected"

# release 2.0 final netlist
# Its runs must fail on a header too, which records that the bench finds the missing bit in gates.
SEQUENCE_BASE_NETLIST ?= $(FINAL).v
SEQUENCE_BASE_NETLIST_RUNS = $(addprefix sequence-base-netlist-,$(SEQUENCE_RUNS))
.PHONY: sequence-base-netlist-bad $(SEQUENCE_BASE_NETLIST_RUNS)

$(SEQUENCE_BASE_NETLIST_RUNS): sequence-base-netlist-%: $(CELL_MODELS)
	@mkdir -p $(SEQUENCE_DIR)/base_netlist
	@test -f $(abspath $(SEQUENCE_BASE_NETLIST)) || (echo "no netlist $(SEQUENCE_BASE_NETLIST)"; exit 1)
	@! ( $(call sequence_run,$(MACRO_MODELS) $(abspath $(SEQUENCE_BASE_NETLIST)),$*,$(SEQUENCE_DIR)/base_netlist/$*.log) )
	@test "$$(cat $(SEQUENCE_DIR)/base_netlist/$*.log.result)" = FAIL
	@grep -q '^ERROR .*: header seen [0-9a-f]\{8\} (.*), expected [0-9a-f]\{8\} (' $(SEQUENCE_DIR)/base_netlist/$*.log \
	  || (echo "+test=$* failed on no header"; exit 1)
	@! grep -q '^BENCH PASS' $(SEQUENCE_DIR)/base_netlist/$*.log

sequence-base-netlist-bad: $(SEQUENCE_BASE_NETLIST_RUNS)
	@echo "sequence bench on the release 2.0 netlist $(SEQUENCE_BASE_NETLIST): every run failed on a header"
