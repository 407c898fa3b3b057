source [file join [file dirname [info script]] .. flow setup.tcl]
source $flow_dir/corners.tcl
read_db $::env(BUILD_DIR)/patch_route/$top.odb
set_dont_use $::env(DONT_USE_CELLS)
set_dont_use [get_lib_cells *_ASAP7_75t_SL]
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock M4-M7
set block [ord::get_db_block]

# sign-off view of hold
# As in the release 1.1 repair, hold is timed by the functional mode's own constraints at the fast corner
# alone, on extracted wires. The margin is that of release 1.1's worst hold slack and more, and only
# paths into the new logic can be repaired, since every other net and cell is held.
set ::clock_tree_built 1
define_scene fast -liberty $fast_libraries
read_sdc [file dirname $::env(SDC_FILE)]/dme_func.sdc
set hold_margin 10
set rules $::env(PLATFORM_DIR)/rcx_patterns.rules
extract_parasitics -ext_model_file $rules -for_timing
set failing [llength [find_timing_paths -path_delay min -group_path_count 1000000 -endpoint_path_count 1 \
  -slack_max $hold_margin]]
puts "patch repair: $failing hold endpoints are under $hold_margin ps"

# repair round
# Only new cells may change, so the release 1.1 cells are held in size and place.
file mkdir $::env(BUILD_DIR)/patch_repair
if {$failing > 0} {
  set file [open $::env(BUILD_DIR)/patch_place/start_cells.txt]
  set start_names {}
  foreach name [split [string trim [read $file]] \n] {
    dict set start_names $name 1
  }
  close $file
  set start_cells [lmap inst [$block getInsts] {expr {[dict exists $start_names [$inst getName]] &&
    [$inst getPlacementStatus] eq "PLACED" ? $inst : [continue]}}]
  set held_cells [lmap inst $start_cells {sta::db_to_sta_inst $inst}]
  set_dont_touch $held_cells
  set open_nets {}
  foreach inst [$block getInsts] {
    if {![dict exists $start_names [$inst getName]]} {
      foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL"} {
          dict set open_nets [[$iterm getNet] getName] 1
        }
      }
    }
  }
  set held_nets [lmap net [$block getNets] {expr {[$net isSpecial] || [dict exists $open_nets [$net getName]] ? [continue] : [sta::db_to_sta_net $net]}}]
  set_dont_touch $held_nets
  global_route -start_incremental
  repair_timing -hold -hold_margin $hold_margin -hold_missed_only
  foreach inst $start_cells {
    $inst setPlacementStatus LOCKED
  }
  detailed_placement
  foreach inst $start_cells {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
  global_route -end_incremental

  # The database keeps dont_touch, which later scripts would meet, so it is cleared before writing.
  unset_dont_touch $held_cells
  unset_dont_touch $held_nets
  route_in_detail $::env(BUILD_DIR)/patch_repair/drc.rpt
  set cells_legal 1
  source $flow_dir/check_supply.tcl
  write_stage patch_repair
  extract_parasitics -ext_model_file $rules -for_timing
} else {
  foreach suffix {odb def} {
    file copy -force $::env(BUILD_DIR)/patch_route/$top.$suffix $::env(BUILD_DIR)/patch_repair/$top.$suffix
    file mtime $::env(BUILD_DIR)/patch_repair/$top.$suffix [clock seconds]
  }
}

report_hold patch_repair
