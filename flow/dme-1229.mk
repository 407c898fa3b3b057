# The 1228.8 MHz grade keeps the floorplan, pins, spares, scan plan and memory clock branch of dme. Its
# settings follow the baseline of the release 3.0 layout timed at 813.8 ps, in the plan's Release 3.1
# section. Each of its own values is a plain assignment, since the top make exports dme's values into
# the grade's make, and a default would take those.

# libraries
# Synthesis still maps to LVT. The setup repairs after the tree and on global routes may also take SLVT
# logic cells, and every stage and script reads their views. Flops and clock gates stay LVT.
export LIB_FILES += $(LIB_DIR)/asap7sc7p5t_AO_SLVT_SS_nldm_211120.lib.gz \
                    $(LIB_DIR)/asap7sc7p5t_INVBUF_SLVT_SS_nldm_220122.lib.gz \
                    $(LIB_DIR)/asap7sc7p5t_OA_SLVT_SS_nldm_211120.lib.gz \
                    $(LIB_DIR)/asap7sc7p5t_SIMPLE_SLVT_SS_nldm_211120.lib.gz
export LEF_FILES += $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef
export SYNTH_DONT_USE_CELLS += *_ASAP7_75t_SL
export REPAIR_SLVT = 1

# constraints
export FLOW_SCAN_PORTS_FUNC = 1

# setup
# Margins, floor and target of dme scaled by the period, 813.8 / 904.2 ps.
export CTS_SETUP_MARGIN = 72
export ROUTE_SETUP_MARGIN = 72
export SETUP_FLOOR = 81
export SETUP_TARGET = 70.7

# hold
# Route-stage error and ECO margin measured on the release 3.0 layout (hold correlation of run S25). A
# pass after the ECO rounds takes out second buffers on memory inputs that the margin does not need.
export ROUTE_HOLD_ERROR = 13.5
export ROUTE_PORT_HOLD_MARGIN = -4
export HOLD_MARGIN = 7.0
export ECO_MARGINS = 0 7.0
export ECO_TRIM = 1
