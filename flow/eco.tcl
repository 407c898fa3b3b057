source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/corners.tcl
read_db $::env(BUILD_DIR)/eco/$top.odb
set_dont_use $::env(DONT_USE_CELLS)
set_dont_use [get_lib_cells *_ASAP7_75t_SL]
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock M4-M7
set block [ord::get_db_block]
set mode $::env(ECO_MODE)
set round $::env(ECO_ROUND)

# sign-off view of hold
# Each round times hold as sign-off does, by one mode's own constraints at the fast corner alone. A
# session with both corners or both modes placed the port delays' reference arrival differently and saw
# port hold misses of 7 ps, or none, where this view and sign-off saw three misses of 1.4 ps. Setup at
# the slow corner is judged after the round in a session of its own.
set ::clock_tree_built 1
define_scene fast -liberty $fast_libraries
read_sdc [file dirname $::env(SDC_FILE)]/dme_$mode.sdc

# The rounds repair to the margins of ECO_MARGINS in turn, the last of which is the full margin. The
# repair estimates its new wires before they are routed, and a round straight to the full margin put a
# second buffer on 55 memory inputs in layout L8 where one, once routed, kept the margin. A round at 0 ps
# first took the hold-buffer report's unneeded share from 14.4% to 12.0% (layout L9), and rounds at 0, 2
# and 4 ps gave 12.2% (layout L10).
set hold_margin [lindex $::env(ECO_MARGINS) [expr {$round - 1}]]

# The round after the hold trim pass repairs whatever the pass left under the full margin.
if {$hold_margin eq ""} {
  set hold_margin $::env(HOLD_MARGIN)
}

# extracted timing
# Extraction drops the router's metal patches from the database in memory, so a round without edits
# leaves the stage's files as they are, and one with edits writes them before extracting again.
set rules $::env(PLATFORM_DIR)/rcx_patterns.rules
extract_parasitics -ext_model_file $rules -for_timing
set failing [llength [find_timing_paths -path_delay min -group_path_count 1000000 -endpoint_path_count 1 \
  -slack_max $hold_margin]]
puts "routed: $mode round $round, $failing hold endpoints are under $hold_margin ps"
set new_buffers {}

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
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $masters $name]} {
      if {[$inst getPlacementStatus] eq "PLACED"} {
        lappend new_buffers $name
      }
    } elseif {[[$inst getMaster] getName] eq [dict get $masters $name]} {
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
  route_in_detail $::env(BUILD_DIR)/eco/drc_${mode}_$round.rpt
  set cells_legal 1
  source $flow_dir/check_supply.tcl
  write_stage eco
  extract_parasitics -ext_model_file $rules -for_timing
  set failing [llength [find_timing_paths -path_delay min -group_path_count 1000000 -endpoint_path_count 1 \
    -slack_max $hold_margin]]
  puts "routed: $mode round $round, [llength $new_buffers] cells added, $failing hold endpoints still under $hold_margin ps"
}

# new cells of the round, for the setup check at the slow corner
set file [open $::env(BUILD_DIR)/eco/new_cells_${mode}_$round.txt w]
puts -nonewline $file [join $new_buffers \n]
close $file
report_hold eco
file rename -force $::env(BUILD_DIR)/eco/hold.rpt $::env(BUILD_DIR)/eco/hold_${mode}_$round.rpt
