include flow/config.mk
include tools/tools.mk

# The checker refuses paths through links and inputs in its own folder: it runs in the build cache's real
# folder, with its inputs one folder below.
EQCHECK_STAGE ?= global
export EQCHECK_STAGE
export BUILD_DIR ?= $(abspath build)
export EQCHECK_DIR := $(realpath $(BUILD_DIR))/eqcheck
comma := ,
empty :=
space := $(empty) $(empty)

.PHONY: run
run:
	rm -rf $(EQCHECK_DIR)
	mkdir -p $(EQCHECK_DIR)/in
	$(SYNTHESIS) ref --top $(DESIGN_TOP) -G LANE_COUNT=$(LANE_COUNT) $(addprefix --lib ,$(LIB_FILES)) \
	  --remove-port $(SCAN_OUT_PORT) -o $(EQCHECK_DIR)/in/ref.v $(RTL_FILES) > $(EQCHECK_DIR)/ref.log 2>&1 \
	  || (tail -20 $(EQCHECK_DIR)/ref.log; exit 1)
	$(LAYOUT) -exit tools/eqcheck_netlist.tcl > $(EQCHECK_DIR)/netlist.log 2>&1 || (tail -20 $(EQCHECK_DIR)/netlist.log; exit 1)
	cp -r $(realpath $(BUILD_DIR))/synth/stages $(EQCHECK_DIR)/in/st
	sed "s|@LIBRARIES@|$(subst $(space),$(comma) ,$(foreach lib,$(LIB_FILES),'$(lib)'))|" tools/eqcheck.yaml > $(EQCHECK_DIR)/job.yaml
	cd $(EQCHECK_DIR) && $(prove) job.yaml
