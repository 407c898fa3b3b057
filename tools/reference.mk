.PHONY: reference-check reference-check-bad reference-top reference-top-bad

REFERENCE_DIR = $(BUILD)/reference
REFERENCE_TABLE = rtl/dme_reference_table.sv
REFERENCE_PERIOD = $(BENCH_PERIOD)
REFERENCE_JOBS ?= 8

# the extra bench's runs, as signoff/dme.toml lists them; the last is the short one for the mutant check
REFERENCE_TOP_RUNS = \
  "+cell=0 +word=0 +first=816 +trials=64 +seed=1" \
  "+cell=0 +word=0 +first=880 +trials=64 +seed=2" \
  "+cell=31 +word=7 +first=928 +trials=64 +seed=3" \
  "+cell=31 +word=7 +first=992 +trials=64 +seed=4" \
  "+cell=13 +word=3 +first=850 +trials=4 +group=4 +seed=5"

# kit cells that the RTL instantiates, renamed from the regular-threshold models
$(REFERENCE_DIR)/cells.v: $(wildcard $(PLATFORM_DIR)/verilog/stdcell/*.v)
	mkdir -p $(@D)
	for group in AO INVBUF OA SEQ SIMPLE; do \
	  sed 's/_ASAP7_75t_R\b/_ASAP7_75t_L/g' $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_$${group}_RVT_*.v || exit 1; \
	done > $@.part
	grep -q '^module ICGx2_ASAP7_75t_L' $@.part
	mv $@.part $@

# the 1.0 slot: the same table with word w landing one edge later, in round cycle 16w - 2
$(REFERENCE_DIR)/slot_1_0/dme_reference_table.sv: $(REFERENCE_TABLE)
	mkdir -p $(@D)
	sed "s/4'b1100/4'b1101/" $< > $@.part
	test "$$(diff $< $@.part | grep -c '^>')" = 1 && test "$$(diff $< $@.part | grep -c '^<')" = 1 \
	  || (echo "the slot constant is not on exactly one line of $<"; exit 1)
	grep -q "round_cycle == {pending_word - 3'd1, 4'b1101}" $@.part
	mv $@.part $@

REFERENCE_BAD_RTL = $(filter-out %/dme_reference_table.sv,$(RTL_FILES)) \
  $(abspath $(REFERENCE_DIR)/slot_1_0/dme_reference_table.sv)
REFERENCE_TOP_MODELS = tb/models/synchronizer_flop.sv tb/models/fakeregfile_128x64.v tb/models/fakeram7_256x32.v

# bench build: folder, top, assertion option, sources
reference_build = verilator --binary --timing -j $(REFERENCE_JOBS) $(3) --timescale 1ns/1ps -Wno-fatal -Wno-lint \
  -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= \
  -Mdir $(1) --top-module $(2) $(4) -v $(abspath $(REFERENCE_DIR)/cells.v) > $(1).build.log 2>&1 \
  || (grep -m 5 '%Error' $(1).build.log; exit 1)

# A passing run's last line, before the simulator's closing report, is BENCH PASS, with no error on the way.
reference_passed = test "$$(grep -v '^- ' $(1) | tail -n 1)" = "BENCH PASS" \
  && ! grep -q -e 'BENCH FAIL' -e '%Error' $(1)

# A rejected input fails with the bench's verdict, or with an error when the design's assertions are on.
reference_rejected = grep -q -e '$(2)' $(1) && grep -m 3 -e '^ERROR' -e '%Error' $(1)

# each extra bench run, timed: build folder, test of its log, result words for a run that meets it or not
define reference_top_runs
total=0; index=0; status=0; \
for entry in $(REFERENCE_TOP_RUNS); do \
  index=$$((index + 1)); log=$(1)/run_$$index.log; \
  start=$$(date +%s.%N); $(1)/Vdme_reference_tb $$entry +period_ns=$(REFERENCE_PERIOD) > $$log 2>&1; \
  seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); total=$$(echo "$$total + $$seconds" | bc); \
  if $(2); then result=$(3); else result=$(4); status=1; fi; \
  printf '%-9s %6.2f s  %s\n' $$result $$seconds "$$entry"; \
done; \
printf 'total     %6.2f s\n' $$total; \
exit $$status
endef

# unit bench on the current table
reference-check: $(REFERENCE_DIR)/cells.v
	$(call reference_build,$(REFERENCE_DIR)/unit,reference_table_tb,--assert,$(RTL_FILES) \
	  $(abspath tests/reference/reference_table_tb.sv))
	start=$$(date +%s.%N); $(REFERENCE_DIR)/unit/Vreference_table_tb +period_ns=$(REFERENCE_PERIOD) \
	  > $(REFERENCE_DIR)/unit.log 2>&1 || (tail -n 20 $(REFERENCE_DIR)/unit.log; exit 1); \
	  printf "run %.2f s\n" $$(echo "$$(date +%s.%N) - $$start" | bc)
	grep '^NOTE' $(REFERENCE_DIR)/unit.log
	$(call reference_passed,$(REFERENCE_DIR)/unit.log)
	@echo "reference slot 1.1: unit bench passed"

# The design's own assertion catches the 1.0 slot first, so a second build without assertions shows the
# bench's check failing alone.
reference-check-bad: $(REFERENCE_DIR)/cells.v $(REFERENCE_DIR)/slot_1_0/dme_reference_table.sv
	$(call reference_build,$(REFERENCE_DIR)/slot_1_0/unit_assert,reference_table_tb,--assert,$(REFERENCE_BAD_RTL) \
	  $(abspath tests/reference/reference_table_tb.sv))
	$(call reference_build,$(REFERENCE_DIR)/slot_1_0/unit_plain,reference_table_tb,--no-assert, \
	  $(REFERENCE_BAD_RTL) $(abspath tests/reference/reference_table_tb.sv))
	! $(REFERENCE_DIR)/slot_1_0/unit_assert/Vreference_table_tb +period_ns=$(REFERENCE_PERIOD) \
	  > $(REFERENCE_DIR)/slot_1_0/unit_assert.log 2>&1
	$(call reference_rejected,$(REFERENCE_DIR)/slot_1_0/unit_assert.log,BENCH FAIL\|%Error)
	! $(REFERENCE_DIR)/slot_1_0/unit_plain/Vreference_table_tb +period_ns=$(REFERENCE_PERIOD) \
	  > $(REFERENCE_DIR)/slot_1_0/unit_plain.log 2>&1
	$(call reference_rejected,$(REFERENCE_DIR)/slot_1_0/unit_plain.log,BENCH FAIL)
	@echo "reference slot 1.0: rejected by the unit bench, with and without assertions"

# extra bench on the current design, each run as sign-off starts it
reference-top: $(REFERENCE_DIR)/cells.v
	$(call reference_build,$(REFERENCE_DIR)/top,dme_reference_tb,--assert,$(RTL_FILES) \
	  $(abspath $(REFERENCE_TOP_MODELS) tests/reference/dme_reference_tb.sv))
	@$(call reference_top_runs,$(REFERENCE_DIR)/top,$(call reference_passed,$$log),pass,FAIL)
	@echo "reference slot 1.1: extra bench passed"

reference-top-bad: $(REFERENCE_DIR)/cells.v $(REFERENCE_DIR)/slot_1_0/dme_reference_table.sv
	$(call reference_build,$(REFERENCE_DIR)/slot_1_0/top_plain,dme_reference_tb,--no-assert,$(REFERENCE_BAD_RTL) \
	  $(abspath $(REFERENCE_TOP_MODELS) tests/reference/dme_reference_tb.sv))
	@$(call reference_top_runs,$(REFERENCE_DIR)/slot_1_0/top_plain,grep -q 'BENCH FAIL' $$log,rejected,ACCEPTED)
	@echo "reference slot 1.0: rejected by the extra bench without assertions"
