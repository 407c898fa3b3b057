set_units -time ps -capacitance fF

# scan_clk
# In shift the root mux passes scan_clk and scan_en holds all three gates open, so every register, the divider's
# included, is on this one clock. clk_ref and the divided clocks do not exist in this mode.
set scan_period 10000
create_clock -name scan_clk -period $scan_period [get_ports scan_clk]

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

# shift mode
# Hold scan high, so that the root mux passes scan_clk, the gates stay open and every flop takes its scan input.
set_case_analysis 1 [get_ports scan_mode]
set_case_analysis 1 [get_ports scan_en]

# drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]
set_load 10 [get_ports ed_flag*]

# port budgets
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival scan_clk]

# scan chain ends
set_input_delay {*}$outside -max [expr {0.40 * $scan_period}] [get_ports scan_in*]
set_input_delay {*}$outside -min 0 [get_ports scan_in*]
set_output_delay {*}$outside -max [expr {0.40 * $scan_period}] [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]

# functional ports
# The tester holds them while it shifts. They are timed against scan_clk like the chain ends.
set functional_inputs [get_ports {rst_n smp_* msg_in_valid msg_in_data* msg_out_ready}]
set functional_outputs [get_ports {msg_in_ready msg_out_valid msg_out_data* ed_flag*}]
set_input_delay {*}$outside -max [expr {0.40 * $scan_period}] $functional_inputs
set_input_delay {*}$outside -min 0 $functional_inputs
set_output_delay {*}$outside -max [expr {0.40 * $scan_period}] $functional_outputs
set_output_delay {*}$outside -min 0 $functional_outputs
