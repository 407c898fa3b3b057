source [file join [file dirname [info script]] .. flow setup.tcl]
source $flow_dir/corners.tcl
define_flow_scenes
read_db $::env(BUILD_DIR)/patch_clock/$top.odb
set ::clock_tree_built 1
read_tree_constraints
set_dont_use $::env(DONT_USE_CELLS)
set_dont_use [get_lib_cells *_ASAP7_75t_SL]
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock M4-M7
set block [ord::get_db_block]

# start cells
# The release 1.1 cells keep their size and place, so repair may only size and buffer the new cells.
set file [open $::env(BUILD_DIR)/patch_place/start_cells.txt]
set start_names {}
foreach name [split [string trim [read $file]] \n] {
  dict set start_names $name 1
}
close $file
set start_cells [lmap inst [$block getInsts] {expr {[dict exists $start_names [$inst getName]] ? $inst : [continue]}}]
set start_places [lmap inst $start_cells {$inst getLocation}]
set frozen [lmap inst $start_cells {sta::db_to_sta_inst $inst}]
set_dont_touch $frozen
puts "patch route: [llength $frozen] start cells held"

# Nets that no new cell touches are held too, so that repair changes no path of release 1.1.
proc new_cell_nets {} {
  set nets {}
  foreach inst [$::block getInsts] {
    if {[dict exists $::start_names [$inst getName]]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set nets [$net getName] 1
      }
    }
  }
  return $nets
}
set open_nets [new_cell_nets]
set held_nets [lmap net [$block getNets] {expr {[$net isSpecial] || [dict exists $open_nets [$net getName]] ? [continue] : [sta::db_to_sta_net $net]}}]
set_dont_touch $held_nets
puts "patch route: [llength $held_nets] start nets held"

# tighter port budget for the new logic
# The decode of an align sits between the message ports and port_valid, where release 1.1 had one gate.
# Repair sees those inputs 80 ps later than the constraints say, so that the new port paths keep the
# margin of the release 1.1 paths. The constraints of sign-off are not changed.
source $::env(SDC_DIR)/sdc.tcl
set outside [at_mean_arrival clk_ref]
set_input_delay {*}$outside -max [expr {0.50 * 904.2 + 80}] [get_ports {msg_in_valid msg_in_data*}]

# global route of the new nets
set_global_routing_layer_adjustment M2 0.45
set_global_routing_layer_adjustment M3 0.35
set_global_routing_layer_adjustment M4-M7 0.20
global_route -start_incremental
estimate_parasitics -global_routing

# repair of the new logic
# Slew, capacitance, long wires and setup are repaired on the global routes, and hold on the routed layout
# by the next stage, where the release 1.1 wires are read as extracted. The start cells are locked from
# here on, since the repair otherwise nudges a neighbour of a new buffer by a site.
set locked {}
foreach inst $start_cells {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
repair_design
repair_timing -setup -setup_margin 5 -skip_last_gasp -skip_cell_moves
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
set moved 0
foreach inst $start_cells place $start_places {
  if {[$inst getLocation] ne $place} {
    puts "patch route: [$inst getName] [[$inst getMaster] getName] moved from $place to [$inst getLocation]"
    incr moved
  }
}
puts "patch route: $moved start cells moved"
if {$moved > 0} {
  error "$moved start cells moved"
}
unset_dont_touch $frozen
unset_dont_touch $held_nets

# changed nets
# A net of release 1.1 that gained or lost a pin keeps its old wires, which the router would only extend
# or leave dangling, so every net of a new cell and every net that the sweep touched is laid again.
set changed_nets [new_cell_nets]
set file [open $::env(BUILD_DIR)/patch_insert/touched.txt]
foreach name [split [string trim [read $file]] \n] {
  dict set changed_nets $name 1
}
close $file
# The global router routes again only the nets whose pins change within its incremental session, so one
# pin of each changed net is taken off and put back.
set rewired 0
foreach name [dict keys $changed_nets] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    continue
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr rewired
  }
  set iterm [lindex [$net getITerms] 0]
  if {$iterm ne ""} {
    $iterm disconnect
    $iterm connect $net
  }
}
puts "patch route: [dict size $changed_nets] changed nets, wires of $rewired taken out"

global_route -end_incremental -congestion_report_file $::env(BUILD_DIR)/patch_route/congestion.rpt

set report_stage patch_route
estimate_parasitics -global_routing
source $flow_dir/report_timing.tcl
file rename -force $::env(BUILD_DIR)/patch_route/timing.rpt $::env(BUILD_DIR)/patch_route/global_timing.rpt
report_hold patch_route

# detailed route
route_in_detail $::env(BUILD_DIR)/patch_route/drc.rpt

set cells_legal 1
source $flow_dir/check_supply.tcl
write_stage patch_route
