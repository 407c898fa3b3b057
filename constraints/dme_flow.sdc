set_units -time ps -capacitance fF

# clk_ref
# The period comes from the level: its sign-off mode or the flow's grade settings.
set ref_period $::env(CLOCK_PERIOD)
create_clock -name clk_ref -period $ref_period [get_ports clk_ref]

# divided clocks
# Define them on the outputs of the root clock gates, one clk_ref high phase wide. The source is the gate's clock pin,
# so their latency follows the clock path through the gate and never the divider register that drives its enable.
set gate_div2 u_clock_reset.u_gate_div2.u_cell
set gate_div4 u_clock_reset.u_gate_div4.u_cell
create_generated_clock -name clk_div2 -source [get_pins $gate_div2/CLK] -master_clock clk_ref \
    -edges {1 2 5} [get_pins $gate_div2/GCLK]
create_generated_clock -name clk_div4 -source [get_pins $gate_div4/CLK] -master_clock clk_ref \
    -edges {1 2 9} [get_pins $gate_div4/GCLK]

# scan_clk
set scan_period 10000
create_clock -name scan_clk -period $scan_period [get_ports scan_clk]

# Leave scan_mode and scan_en free, so that one placement and tree are repaired for both modes. The root mux
# passes one clock at a time, so scan_clk never meets the functional clocks.
set_clock_groups -physically_exclusive -group {clk_ref clk_div2 clk_div4} -group scan_clk

# margins
set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The memories have a typical view only, so their delay arcs get a 10% derate in place of 5%, and their
# setup and hold times grow by 10%. A check arc takes -cell_check, and its early factor scales the hold
# time itself, so it stands above 1.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -early 1.10 -cell_check [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late 1.10 -cell_check [get_lib_cells */fakeregfile_128x64]
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_256x32]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram7_256x32]
set_timing_derate -early 1.10 -cell_check [get_lib_cells */fakeram7_256x32]
set_timing_derate -late 1.10 -cell_check [get_lib_cells */fakeram7_256x32]

# drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]
set_load 10 [get_ports ed_flag*]

# port budgets
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk_ref]

# sample port
set_input_delay {*}$outside -max [expr {0.45 * $ref_period}] [get_ports smp_*]
set_input_delay {*}$outside -min 0 [get_ports smp_*]

# message channels
set_input_delay {*}$outside -max [expr {0.50 * $ref_period}] [get_ports {msg_in_valid msg_in_data* msg_out_ready}]
set_input_delay {*}$outside -min 0 [get_ports {msg_in_valid msg_in_data* msg_out_ready}]
set_output_delay {*}$outside -max [expr {0.50 * $ref_period}] [get_ports {msg_in_ready msg_out_valid msg_out_data*}]
set_output_delay {*}$outside -min 0 [get_ports {msg_in_ready msg_out_valid msg_out_data*}]

# energy-detect flags
set_output_delay {*}$outside -max [expr {0.55 * $ref_period}] [get_ports ed_flag*]
set_output_delay {*}$outside -min 0 [get_ports ed_flag*]

# scan ports
set scan_side [at_mean_arrival scan_clk]
set_input_delay {*}$scan_side -max [expr {0.40 * $scan_period}] [get_ports {scan_in* scan_en scan_mode}]
set_input_delay {*}$scan_side -min 0 [get_ports {scan_in* scan_en scan_mode}]
set_output_delay {*}$scan_side -max [expr {0.40 * $scan_period}] [get_ports scan_out*]
set_output_delay {*}$scan_side -min 0 [get_ports scan_out*]

# scan ports in the functional mode
# Sign-off also times the scan ports against clk_ref at their 40% share in func. A level that sets
# FLOW_SCAN_PORTS_FUNC to 1 repairs them so too, as both levels do since release 3.2. The release 3.0
# layout was built without these delays.
if {[info exists ::env(FLOW_SCAN_PORTS_FUNC)] && $::env(FLOW_SCAN_PORTS_FUNC)} {
  set_input_delay {*}$outside -max [expr {0.40 * $ref_period}] -add_delay [get_ports scan_in*]
  set_input_delay {*}$outside -min 0 -add_delay [get_ports scan_in*]
  set_output_delay {*}$outside -max [expr {0.40 * $ref_period}] -add_delay [get_ports scan_out*]
  set_output_delay {*}$outside -min 0 -add_delay [get_ports scan_out*]
}

# reset
# Bound rst_n to one clk_ref period without clock latency, and leave out its hold check. It is asynchronous and only
# clears the two-flop reset synchronizer, which takes the release at any phase.
set_max_delay $ref_period -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# scan mode
# Leave out the hold checks from scan_mode as well. Both sign-off modes hold it constant by case analysis and it
# changes only with the clocks stopped, so its removal check on the reset synchronizer's clear and its
# checks through the root mux stand for an edge that never comes. Left in, they drew hold buffers onto the
# clear gate.
set_false_path -hold -from [get_ports scan_mode]

# crossings between divided clocks
# Hold the paths between clk_div2 and clk_div4, both ways, to one clk_ref period, the plan's budget for every
# crossing, so that layout keeps them there. The sign-off modes give them the whole clk_div2 period that the
# waveforms define, and the crossing report checks them against the budget. Their hold checks stay as timed.
set_max_delay $ref_period -from [get_clocks clk_div2] -to [get_clocks clk_div4]
set_max_delay $ref_period -from [get_clocks clk_div4] -to [get_clocks clk_div2]
