set top $::env(DESIGN_TOP)
set mode $::env(ECO_MODE)
set round $::env(ECO_ROUND)
set root [file dirname [file dirname [file normalize [info script]]]]

# functional mode at the slow corner
# Setup after a hold round is timed as sign-off times it, one mode and corner in a session, on extracted
# wires. A cell that the round added and that takes a path below the target stops the stage.
set library_folder [file dirname [lindex $::env(LIB_FILES) 0]]
set libraries $::env(LIB_FILES)
if {"$library_folder/asap7sc7p5t_INVBUF_SLVT_SS_nldm_220122.lib.gz" ni $libraries} {
  lappend libraries $library_folder/asap7sc7p5t_INVBUF_SLVT_SS_nldm_220122.lib.gz
}
foreach lib $libraries {
  read_liberty $lib
}
read_db $::env(BUILD_DIR)/eco/$top.odb
set ::clock_tree_built 1
read_sdc $root/constraints/dme_func.sdc
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules -for_timing

# setup through each new cell
set target $::env(SETUP_TARGET)
set file [open $::env(BUILD_DIR)/eco/new_cells_${mode}_$round.txt]
set names [split [string trim [read $file]] \n]
close $file
set checked 0
set below {}
foreach name $names {
  if {$name eq ""} {
    continue
  }
  set pins [get_pins -quiet $name/Y]
  if {![llength $pins]} {
    error "eco setup: new cell $name has no output pin Y"
  }
  incr checked
  set paths [find_timing_paths -through $pins -path_delay max -group_path_count 1 -sort_by_slack]
  if {[llength $paths]} {
    set slack [get_property [lindex $paths 0] slack]
    if {$slack < $target} {
      lappend below [format "%s through %s at %.1f ps" [get_full_name [get_property [lindex $paths 0] endpoint]] \
        $name $slack]
    }
  }
}
set worst [get_property [lindex [find_timing_paths -path_delay max -group_path_count 1 -sort_by_slack] 0] slack]
puts [format "eco setup: %s round %s, %d new cells, worst setup in func at SS %.1f ps, target %s ps" \
  $mode $round $checked $worst $target]
if {[llength $below]} {
  foreach text $below {
    puts "eco setup: under the target, $text"
  }
  error "eco setup: [llength $below] new cells take setup in func at SS under $target ps"
}
