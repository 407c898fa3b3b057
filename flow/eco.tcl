source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/corners.tcl
read_db $::env(BUILD_DIR)/route/$top.odb
set_dont_use $::env(DONT_USE_CELLS)
set_dont_use [get_lib_cells *_ASAP7_75t_SL]
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock M4-M7
set block [ord::get_db_block]

# sign-off view of hold
# The last repair times hold as sign-off does, by the functional mode's own constraints at the fast
# corner alone. A session with both corners or both modes placed the port delays' reference
# arrival differently and saw port hold misses of 7 ps, or none, where this view and sign-off saw
# three misses of 1.4 ps. Setup, with 80 ps in hand after routing, is judged again by the final stage.
set ::clock_tree_built 1
define_scene fast -liberty $fast_libraries
read_sdc [file dirname $::env(SDC_FILE)]/dme_func.sdc
set hold_margin 5

# extracted timing
# Extraction drops the router's metal patches from the database in memory, so an ECO without edits
# hands on the routed files as they are, and one with edits writes them before extracting again.
set rules $::env(PLATFORM_DIR)/rcx_patterns.rules
extract_parasitics -ext_model_file $rules -for_timing
set failing [llength [find_timing_paths -path_delay min -group_path_count 1000000 -endpoint_path_count 1 \
  -slack_max $hold_margin]]
puts "routed: $failing hold endpoints are under $hold_margin ps"

# repair round
# Only new and resized cells may move, so every other placed cell is locked around the legalization.
if {$failing > 0} {
  set masters {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      dict set masters [$inst getName] [[$inst getMaster] getName]
    }
  }
  global_route -start_incremental
  repair_timing -hold -hold_margin $hold_margin -hold_missed_only
  set locked {}
  dict for {name master} $masters {
    set inst [$block findInst $name]
    if {$inst ne "NULL" && [[$inst getMaster] getName] eq $master} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
  global_route -end_incremental
  route_in_detail $::env(BUILD_DIR)/eco/drc.rpt
  set cells_legal 1
  source $flow_dir/check_supply.tcl
  write_stage eco
  extract_parasitics -ext_model_file $rules -for_timing
} else {
  # The copy keeps the routed files' dates, which lie before this stage's stamp, so date it now or make
  # runs the stage again.
  foreach suffix {odb def} {
    file copy -force $::env(BUILD_DIR)/route/$top.$suffix $::env(BUILD_DIR)/eco/$top.$suffix
    file mtime $::env(BUILD_DIR)/eco/$top.$suffix [clock seconds]
  }
}

report_hold eco
