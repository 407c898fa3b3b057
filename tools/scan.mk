SIMULATOR = poppy
simulate = $(SIMULATOR) sim -nospecify

# netlist under test
# The netlist is written from a stage's database, or given directly, for example
# CHECK_NETLIST=build/final/dme_top.v.
CHECK_STAGE ?= global
SCAN_CHECK_DIR = $(BUILD_DIR)/scan_check
XCHECK_DIR = $(BUILD_DIR)/xcheck
CHECK_NETLIST ?= $(SCAN_CHECK_DIR)/$(CHECK_STAGE).v
CHECK_NETLIST_PATH = $(abspath $(CHECK_NETLIST))

CELL_MODEL_DIR = $(PLATFORM_DIR)/verilog/stdcell
CELL_MODELS = $(SCAN_CHECK_DIR)/cells.v
MACRO_MODELS = $(abspath $(wildcard tb/models/*.v))
SHIFT_HIGH = scan_mode $(SCAN_ENABLE_PORT)
CLOCK_ROOTS = clk_ref=u_clock_reset.u_gate_ref.u_cell clk_div2=u_clock_reset.u_gate_div2.u_cell \
  clk_div4=u_clock_reset.u_gate_div4.u_cell
CHAIN_OPTIONS = --liberty $(LIB_FILES) --high $(SHIFT_HIGH)
trace_chains = python3 tests/scan/chains.py --chains $(SCAN_CHAINS) --scan-in $(SCAN_IN_PORT) \
  --scan-out $(SCAN_OUT_PORT) --clock-roots $(CLOCK_ROOTS) $(CHAIN_OPTIONS)
break_netlist = python3 tests/scan/break_netlist.py $(CHAIN_OPTIONS)
shift_bench = $(simulate) $(CELL_MODELS) $(MACRO_MODELS) $(1) tests/scan/scan_shift_tb.sv --top scan_shift_tb +chains=$(2)
reset_bench = $(simulate) $(CELL_MODELS) $(MACRO_MODELS) $(1) tests/scan/reset_tb.sv --top reset_tb +period_ns=$(BENCH_PERIOD)

# Each bad-input run must fail with the bench's or the tracer's own verdict, not with a crash or a
# missing file.
expect_failure = ! ( $(1) ) > $(2) 2>&1 && grep -q '$(3)' $(2) && grep -E '^(error:|cycle|chain .*[1-9][0-9]* (wrong|unknown))' $(2) | head -4

.PHONY: scan-check scan-check-bad xcheck xcheck-bad

.PRECIOUS: $(STAMP_DIR)/netlist_%
$(STAMP_DIR)/netlist_%: $(BUILD)/%/$(DESIGN_TOP).odb tools/netlist.tcl FORCE
	$(call stamp,lay_out)

$(SCAN_CHECK_DIR)/%.v: $(STAMP_DIR)/netlist_%
	mkdir -p $(@D)
	NETLIST_DATABASE=$(abspath $(BUILD)/$*/$(DESIGN_TOP).odb) NETLIST_OUTPUT=$(abspath $@) $(call lay_out,1) tools/netlist.tcl \
	  > $(SCAN_CHECK_DIR)/netlist_$*.log 2>&1 || (tail -20 $(SCAN_CHECK_DIR)/netlist_$*.log; exit 1)

# kit cell models
# The kit ships regular-threshold models only. The run-time copy takes the names of the other thresholds
# and gives flop outputs 10 ps, so that the clock tree's buffers, which switch in zero time, cannot
# race shift data.
$(STAMP_DIR)/cell_models: $(wildcard $(CELL_MODEL_DIR)/*.v) tools/scan.mk FORCE
	$(call stamp,CELL_MODEL_DIR)

$(CELL_MODELS): $(STAMP_DIR)/cell_models
	mkdir -p $(@D)
	for threshold in L SL; do \
	  for group in AO INVBUF OA SEQ SIMPLE; do \
	    sed -e "s/_ASAP7_75t_R\b/_ASAP7_75t_$$threshold/g" \
	        -e 's/^\(\s*\)buf (\(QN\?\), int_fwire_\(IQN\?\));/\1buf #(0.01) (\2, int_fwire_\3);/' \
	        $(CELL_MODEL_DIR)/asap7sc7p5t_$${group}_RVT_*.v || exit 1; \
	  done; \
	  sed -e "s/_ASAP7_75t_R\b/_ASAP7_75t_$$threshold/g" $(CELL_MODEL_DIR)/empty.v || exit 1; \
	done > $@.part
	test $$(grep -c 'buf #(0.01)' $@.part) -gt 40
	mv $@.part $@

# scan shift
scan-check: $(CHECK_NETLIST) $(CELL_MODELS)
	mkdir -p $(SCAN_CHECK_DIR)
	$(trace_chains) --netlist $(CHECK_NETLIST_PATH) --lengths $(SCAN_CHECK_DIR)/lengths.txt \
	  --listing $(SCAN_CHECK_DIR)/chains.txt > $(SCAN_CHECK_DIR)/chains.log 2>&1; \
	  status=$$?; cat $(SCAN_CHECK_DIR)/chains.log; exit $$status
	$(call shift_bench,$(CHECK_NETLIST_PATH),$(SCAN_CHECK_DIR)/lengths.txt) > $(SCAN_CHECK_DIR)/shift.log 2>&1 \
	  || (tail -30 $(SCAN_CHECK_DIR)/shift.log; exit 1)
	grep -E '^(chain|shift cycles|scan flush)' $(SCAN_CHECK_DIR)/shift.log
	grep -q '^scan flush: PASS' $(SCAN_CHECK_DIR)/shift.log

# A cut link and a spare flop hung on another tree must stop the tracer. A flop clocked by clk_ref, which is
# stopped in shift, must stop both the tracer, since its clock reaches no root gate, and the flush, which runs
# on the lengths that the tracer still writes.
scan-check-bad: $(CHECK_NETLIST) $(CELL_MODELS)
	mkdir -p $(SCAN_CHECK_DIR)/bad
	$(break_netlist) --fault cut --netlist $(CHECK_NETLIST_PATH) --output $(SCAN_CHECK_DIR)/bad/cut.v
	$(call expect_failure,$(trace_chains) --netlist $(SCAN_CHECK_DIR)/bad/cut.v \
	  --lengths $(SCAN_CHECK_DIR)/bad/cut_lengths.txt --listing $(SCAN_CHECK_DIR)/bad/cut_chains.txt,$(SCAN_CHECK_DIR)/bad/cut.log,^scan chains: FAIL)
	$(break_netlist) --fault clock --netlist $(CHECK_NETLIST_PATH) --output $(SCAN_CHECK_DIR)/bad/clock.v
	$(call expect_failure,$(trace_chains) --netlist $(SCAN_CHECK_DIR)/bad/clock.v \
	  --lengths $(SCAN_CHECK_DIR)/bad/clock_lengths.txt --listing $(SCAN_CHECK_DIR)/bad/clock_chains.txt,$(SCAN_CHECK_DIR)/bad/clock_chains.log,^error: the clock of .* reaches no root gate)
	$(call expect_failure,$(call shift_bench,$(SCAN_CHECK_DIR)/bad/clock.v,$(SCAN_CHECK_DIR)/bad/clock_lengths.txt),$(SCAN_CHECK_DIR)/bad/clock.log,scan flush: FAIL)
	$(break_netlist) --fault spare-clock --netlist $(CHECK_NETLIST_PATH) --output $(SCAN_CHECK_DIR)/bad/spare.v
	$(call expect_failure,$(trace_chains) --netlist $(SCAN_CHECK_DIR)/bad/spare.v \
	  --lengths $(SCAN_CHECK_DIR)/bad/spare_lengths.txt --listing $(SCAN_CHECK_DIR)/bad/spare_chains.txt,$(SCAN_CHECK_DIR)/bad/spare.log,^error: spare flop .* reaches the root gate of)
	@echo "scan check bad inputs: all three rejected"

# four-state reset
xcheck: $(CHECK_NETLIST) $(CELL_MODELS)
	mkdir -p $(XCHECK_DIR)
	$(call reset_bench,$(RTL_FILES)) > $(XCHECK_DIR)/rtl.log 2>&1 || (tail -30 $(XCHECK_DIR)/rtl.log; exit 1)
	$(call reset_bench,$(CHECK_NETLIST_PATH)) > $(XCHECK_DIR)/netlist.log 2>&1 \
	  || (tail -30 $(XCHECK_DIR)/netlist.log; exit 1)
	for log in rtl netlist; do echo "$$log:"; grep -E '^(rst_n|msg|ed_flag|scan_out|unknown)' $(XCHECK_DIR)/$$log.log; done
	grep -q '^unknown control outputs: PASS' $(XCHECK_DIR)/rtl.log
	grep -q '^unknown control outputs: PASS' $(XCHECK_DIR)/netlist.log

# A flop without reset on msg_in_ready must fail the bench.
xcheck-bad: $(CHECK_NETLIST) $(CELL_MODELS)
	mkdir -p $(XCHECK_DIR)/bad
	$(break_netlist) --fault reset --netlist $(CHECK_NETLIST_PATH) --output $(XCHECK_DIR)/bad/reset.v
	$(call expect_failure,$(call reset_bench,$(XCHECK_DIR)/bad/reset.v),$(XCHECK_DIR)/bad/reset.log,unknown control outputs: FAIL)
	grep -q '^msg_in_ready: unknown' $(XCHECK_DIR)/bad/reset.log
	@echo "four-state check bad input: rejected"
