export DESIGN_TOP = dme_top

# speed grade
# GRADE names the level to build, dme at 1105.92 MHz unless dme-1229 is given. The clk_ref period in ps is
# the functional mode's CLOCK_PERIOD in the level's sign-off configuration. The grade's own settings, in
# its file at the end, replace those below.
GRADE ?= dme
export CLOCK_PERIOD := $(shell python3 scripts/grade_period.py signoff/$(GRADE).toml)
ifeq ($(CLOCK_PERIOD),)
$(error no clk_ref period for the grade $(GRADE))
endif
export BENCH_PERIOD := $(shell awk 'BEGIN { print $(CLOCK_PERIOD) / 1000 }')
export FLOW_SCAN_PORTS_FUNC = 1
export REPAIR_SLVT = 0
export LANE_COUNT ?= 6
export PLATFORM_DIR = $(FLOW_HOME)/platforms/asap7

# libraries
# Logic maps to LVT at the slow corner. The memories have a typical view only.
LIB_DIR = $(PLATFORM_DIR)/lib/NLDM
export LIB_FILES = $(LIB_DIR)/asap7sc7p5t_AO_LVT_SS_nldm_211120.lib.gz \
                   $(LIB_DIR)/asap7sc7p5t_INVBUF_LVT_SS_nldm_220122.lib.gz \
                   $(LIB_DIR)/asap7sc7p5t_OA_LVT_SS_nldm_211120.lib.gz \
                   $(LIB_DIR)/asap7sc7p5t_SIMPLE_LVT_SS_nldm_211120.lib.gz \
                   $(LIB_DIR)/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib \
                   $(LIB_DIR)/fakeregfile_128x64.lib \
                   $(LIB_DIR)/fakeram7_256x32.lib
export LEF_FILES = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
                   $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
                   $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef \
                   $(PLATFORM_DIR)/lef/fakeram7_256x32.lef

# cells
# DFFHQx4 and the negative-edge flops have no scan twin. Synthesis also leaves out the scan flops, which
# the flow swaps in, and the clock gates, which the RTL instantiates.
export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQ*
export SYNTH_DONT_USE_CELLS = $(DONT_USE_CELLS) SDF* ICG*
export SCAN_FLOP_MAP = DFFHQNx1_ASAP7_75t_L SDFHx1_ASAP7_75t_L \
                       DFFHQNx2_ASAP7_75t_L SDFHx2_ASAP7_75t_L \
                       DFFHQNx3_ASAP7_75t_L SDFHx3_ASAP7_75t_L
export SCAN_FLOP_PATTERN = SDFH*_ASAP7_75t_L
export ASYNC_FLOP_PATTERN = DFFASRHQN*_ASAP7_75t_L
export SCAN_MUX_CELL = AO22x1_ASAP7_75t_L
export SCAN_INVERTER_CELL = INVx1_ASAP7_75t_L
export SCAN_CHAINS = 16
export SCAN_OUT_GATE_CELL = AND2x2_ASAP7_75t_L
export SCAN_OUT_GATE_PINS = A B Y
export SCAN_MODE_PORT = scan_mode
export SYNCHRONIZER_FIRST_STAGE = *u_reset_sync.u_stage_0
export SCAN_ENABLE_PORT = scan_en
export SCAN_IN_PORT = scan_in
export SCAN_OUT_PORT = scan_out
export TIE_LOW_CELL = TIELOx1_ASAP7_75t_L
export TIE_HIGH_CELL = TIEHIx1_ASAP7_75t_L
export TAP_CELL = TAPCELL_ASAP7_75t_L
export PLACE_SITE = asap7sc7p5t

# floorplan
export CORE_UTILIZATION = 56
export CORE_ASPECT = 1.0
export CORE_ASPECT_MAX = 1.5
export CORE_MARGIN = 1.08
# The outline is fixed at RTL freeze: 727 rows by 3,633 sites, the core that 56% of the synthesized area gave.
export CORE_ROWS = 727
export CORE_SITES = 3633
export MACRO_PLACE_HALO = 2.16 2.16
export MACRO_PIN_KEEPOUT = 3.24
export INGRESS_WIDTH = 18
export BANK_SELECT_WIDTH = 22
export RSRP_UPDATE_WIDTH = 26
export EAST_BAND_WIDTH = 16
export HISTOGRAM_CHANNEL = 16
export MACRO_ORIENTATION = *u_sample_buffer*gen_bank*0*.u_bank* MY *u_sample_buffer*gen_bank*1*.u_bank* R0 \
                           *u_rsrp.u_bank_[0246]* MY *u_rsrp.u_bank_[1357]* R0 \
                           *u_occupancy.u_ram_[02]* MY *u_occupancy.u_ram_[13]* R0
export TAP_DISTANCE = 25

# pins
export PIN_LAYER_HORIZONTAL = M4
export PIN_LAYER_VERTICAL = M5

# routing
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# placement
export PLACE_DENSITY = 0.62

# spare cells
# A cluster holds what a small metal-only fix needs: NANDs, NORs and inverters, AND-OR gates that serve as
# 2:1 selects, an XOR, a buffer that crosses a unit, and a scan flop of each functional clock.
export SPARE_PITCH = 20
export SPARE_GATES = NAND2x1_ASAP7_75t_L 4 NOR2x1_ASAP7_75t_L 2 INVx1_ASAP7_75t_L 4 AO22x1_ASAP7_75t_L 2 \
                     XOR2x1_ASAP7_75t_L 1 BUFx4f_ASAP7_75t_L 1
export SPARE_FLOP_CELL = SDFHx1_ASAP7_75t_L
export SPARE_CLOCKS = clk_ref clk_div2 clk_div4
export PLACE_THREADS = 8
export THREADS = 4

# repair
# Setup margins in ps, on placement estimates after the tree and on global routes.
export CTS_SETUP_MARGIN ?= 80
export ROUTE_SETUP_MARGIN ?= 80

# Setup floor on global routes, in ps. Power recovery runs only if setup keeps it, and neither recovery nor
# hold repair takes a path below it.
export SETUP_FLOOR ?= 90

# Hold, in ps, from the hold correlation of the release 3.0 layout (run S25). Global-route estimates read
# hold short by up to ROUTE_HOLD_ERROR, and input ports by 4.4 in the median, so the route stage repairs
# the ports to ROUTE_PORT_HOLD_MARGIN on the estimate and the ECO stage tops up what extraction finds
# under HOLD_MARGIN, in a round at each margin of ECO_MARGINS. The trim pass then takes out second
# buffers on memory inputs that the margin does not need. Ports repaired to 0 ps on the estimate kept 77
# buffers more than the 4 ps margin needs in layout L6, and 9 at -4 ps in layout L7.
export ROUTE_HOLD_ERROR = 13.5
export ROUTE_PORT_HOLD_MARGIN = -4
export HOLD_MARGIN = 7.0
export ECO_MARGINS = 0 7.0
export ECO_TRIM = 1

# memory clock branch
# With MEMORY_CLOCK_BRANCH at 1 the memory clock pins of each clock hang on a branch of their own, from
# one buffer beside the root gate, and the register tree is built after it. At 0 each pin keeps the feed
# of release 1.2.
export MEMORY_CLOCK_BRANCH = 1
export MEMORY_CLOCK_LEAD = 40

# register tree leaves, sized down once the tree is built
export CLOCK_LEAF_CELL = BUFx8_ASAP7_75t_SL

# With MEMORY_HOLD_AT_ECO at 1 the route stage leaves every memory input's hold to the ECO stage.
export MEMORY_HOLD_AT_ECO = 1

# Setup in the functional mode at SS that no hold buffer of the ECO stage may take a path below, in ps.
export SETUP_TARGET ?= 78.6
# Farthest distance from a register to a spare flop of its clock, between cell centres, in um.
export SPARE_REACH = 20.0

# grade settings
ifneq ($(GRADE),dme)
include flow/$(GRADE).mk
endif
