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
# still misses hold on extracted wires, in the functional mode at FF as sign-off times it.
foreach launch {clk_ref clk_div2 clk_div4} {
  foreach capture {clk_ref clk_div2 clk_div4} {
    if {$launch ne $capture} {
      set_false_path -hold -from [get_clocks $launch] -to [get_clocks $capture]
    }
  }
}
estimate_parasitics -global_routing
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin 5
# No hold margin on global routes: in layout B5, 1,304 buffers of this repair kept 0 to 10 ps at sign-off
# without them, and 855 more kept over 10 ps, since these estimates read hold short. The ECO stage keeps
# its 5 ps on extracted wires.
repair_timing -hold -hold_margin 0
detailed_placement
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
