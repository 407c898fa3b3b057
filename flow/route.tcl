source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/corners.tcl
define_flow_scenes
read_db $::env(BUILD_DIR)/cts/$top.odb
set ::clock_tree_built 1
read_tree_constraints
set_dont_use $::env(DONT_USE_CELLS)
set_dont_use [get_lib_cells *_ASAP7_75t_SL]

# layers
# M8 and M9 carry only the supply mesh. The tree's trunks run from M4 up.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock M4-M7

# global route
# M2 holds the cells' pin access and the rail vias, and M3 the short hops between rows, so both keep
# more room in hand than the upper layers.
set_global_routing_layer_adjustment M2 0.45
set_global_routing_layer_adjustment M3 0.35
set_global_routing_layer_adjustment M4-M7 0.20
file mkdir $::env(BUILD_DIR)/route
global_route -guide_file $::env(BUILD_DIR)/route/$top.guide \
  -congestion_report_file $::env(BUILD_DIR)/route/congestion.rpt

# timing on global routes
# Leave the crossings between the three functional clocks out of this hold repair. On global routes the
# window-length inputs, from clk_div4 into clk_ref, read 15 to 20 ps short of hold at FF in layout B3, and
# in layout B2 this repair put 655 buffers on crossing endpoints, of which the hold-buffer report of the
# final layout found none needed in either mode at either corner. The ECO stage repairs any crossing that
# still misses hold on extracted wires, in each mode at FF as sign-off times it.
foreach launch {clk_ref clk_div2 clk_div4} {
  foreach capture {clk_ref clk_div2 clk_div4} {
    if {$launch ne $capture} {
      set_false_path -hold -from [get_clocks $launch] -to [get_clocks $capture]
    }
  }
}

# memory inputs
# With MEMORY_HOLD_AT_ECO at 1, every hold repair of this stage, the setup repair's own included, leaves
# the memory inputs to the ECO stage. Behind the memory branch of trial H2 the setup repair and the port
# step put 25 chains of hold buffers on the sample buffer's write data, where the hold-buffer report found
# 65 of the 70 memory-input buffers unneeded.
set memories {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend memories [get_cells [$inst getName]]
  }
}
if {$::env(MEMORY_HOLD_AT_ECO) == 1} {
  set_false_path -hold -to $memories
}
estimate_parasitics -global_routing
global_route -start_incremental
repair_design
allow_slvt 1
repair_timing -setup -setup_margin $::env(ROUTE_SETUP_MARGIN)
allow_slvt 0
source $flow_dir/port_buffers.tcl

# power recovery
# Downsize cells on paths with ample setup slack, among the LVT cells that every stage and script reads,
# once setup keeps the floor (flow/power_recovery.tcl). The repair's own power recovery changed no cell
# here in layout L9, every step taken back. Downsizing slows paths, so it comes before every hold repair.
set setup_floor $::env(SETUP_FLOOR)
set worst_setup [worst_setup_slack]
if {$worst_setup >= $setup_floor} {
  source $flow_dir/power_recovery.tcl
  puts [format "power recovery: setup %.1f ps before, %.1f ps after, floor %s ps" $worst_setup \
    [worst_setup_slack] $setup_floor]
} else {
  puts [format "power recovery skipped: setup %.1f ps on global routes, under the floor of %s ps" \
    $worst_setup $setup_floor]
}

# input port hold
# Repair every input port's hold here, where both corners are timed and the repair keeps setup at the
# slow one above the floor. The ECO session times the fast corner alone and cannot see what a buffer on
# a port path costs at SS. The estimate reads port hold 4.4 ps short in the median, so the repair aims
# under the margin, and the ECO stage tops up on extracted wires what still misses it. Paths from
# registers and memories are cut for this call only. Ends that meet the margin get nothing in hand:
# without that, a trial on layout L2 put 490 buffers on the 84 port ends and left the least of them
# 21.7 ps over the margin at FF, against 341 buffers and 10.2 ps.
set launch_cells [concat [all_registers] $memories]
set_false_path -hold -from $launch_cells
repair_timing -hold -hold_margin $::env(ROUTE_PORT_HOLD_MARGIN) -setup_margin $setup_floor -hold_missed_only
unset_path_exceptions -hold -from $launch_cells

# other hold
# Global-route estimates read hold short by up to ROUTE_HOLD_ERROR against extraction (hold correlation
# record), so only the ends that miss by more are padded here, while space is easy, and up to that error.
# The memory inputs are left to the ECO stage as well, since a memory's 5 fF input pin slows its driver
# once no buffer stands in front of it, which the estimate of a bare net reads poorly. In layout L7 this
# call put 69 buffers on memory inputs and the hold-buffer report found 96 of the 222 there unneeded;
# layout L8, with the memory inputs left out, had 87 of 216.
set_false_path -hold -from [all_inputs -no_clocks]
set_false_path -hold -to $memories
repair_timing -hold -hold_margin -$::env(ROUTE_HOLD_ERROR) -setup_margin $setup_floor -hold_missed_only
unset_path_exceptions -hold -from [all_inputs -no_clocks]
unset_path_exceptions -hold -to $memories
detailed_placement
source $flow_dir/spare_reach.tcl
check_placement -verbose
global_route -end_incremental

set report_stage route
estimate_parasitics -global_routing
source $flow_dir/report_timing.tcl
file rename -force $::env(BUILD_DIR)/route/timing.rpt $::env(BUILD_DIR)/route/global_timing.rpt

# antennas
# The kit's technology LEF has no antenna rules, so this count stays zero and no diodes are needed.
puts "antenna violations: [check_antennas]"

# detailed route
route_in_detail $::env(BUILD_DIR)/route/drc.rpt

set cells_legal 1
source $flow_dir/check_supply.tcl
write_stage route
