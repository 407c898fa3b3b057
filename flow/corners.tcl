# slow and fast libraries
# The libraries of the placement are the slow ones, and their fast twins are read beside them. The
# memories' single view serves both corners. The clock tree's buffers are SLVT.
set library_folder [file dirname [lindex $::env(LIB_FILES) 0]]
set tree_library asap7sc7p5t_INVBUF_SLVT_SS_nldm_220122.lib.gz
set slow_libraries $::env(LIB_FILES)
if {"$library_folder/$tree_library" ni $slow_libraries} {
  lappend slow_libraries $library_folder/$tree_library
}
set fast_libraries [lmap lib $slow_libraries {string map {_SS_ _FF_} $lib}]
foreach lib [concat $slow_libraries $fast_libraries] {
  if {$lib ni $::env(LIB_FILES)} {
    read_liberty $lib
  }
}

# Both corners in one session, for the stages that repair by the flow's constraints.
proc define_flow_scenes {} {
  define_scene slow -liberty $::slow_libraries
  define_scene fast -liberty $::fast_libraries
}

# Reread the constraints with the clock wires on M5, where the tree runs, in place of the platform's
# estimate of almost three times the resistance.
proc read_tree_constraints {} {
  read_constraints
  set_wire_rc -clock -layer M5

  # The root mux would check scan_mode as a clock gate against both clocks. scan_mode changes only with
  # the clocks stopped, and both sign-off modes hold it constant, so cut its arcs through the mux.
  set mux [get_cells u_clock_reset.u_clock_mux.u_and_or]
  set_disable_timing -from A2 -to Y $mux
  set_disable_timing -from B2 -to Y $mux
}

# Hold slack of each clock at the fast corner, beside the setup summary of the same stage.
proc report_hold {stage} {
  set report_file [open $::env(BUILD_DIR)/$stage/hold.rpt w]
  foreach clock {clk_ref clk_div2 clk_div4 scan_clk} {
    set ends [find_timing_paths -path_group $clock -path_delay min -scenes fast -group_path_count 1000000 \
      -endpoint_path_count 1 -slack_max 0]
    set worst 0.0
    set total 0.0
    foreach end $ends {
      set slack [get_property $end slack]
      set worst [expr {min($worst, $slack)}]
      set total [expr {$total + $slack}]
    }
    puts $report_file [format "%-9s hold failing %6d  wns %9.1f ps  tns %12.1f ps" $clock [llength $ends] $worst $total]
  }
  close $report_file
}

# Detailed routing, called again up to twice while violations are left. A call on the same wires ends
# with the same violations whatever its seed, so each later call first removes the wires of the nets
# that the report names, and the router lays them again around the rest.
proc route_in_detail {report} {
  set block [ord::get_db_block]
  foreach call {1 2 3} {
    detailed_route -output_drc $report -verbose 1 -or_seed $call
    set file [open $report]
    set text [read $file]
    close $file
    set violations [regexp -all -line {^violation type} $text]
    puts "detailed route call $call: $violations violations"
    if {$violations == 0 || $call == 3} {
      return
    }
    set removed 0
    foreach source [lsort -unique [regexp -all -inline {net:\S+} $text]] {
      set net [$block findNet [string range $source 4 end]]
      if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr removed
      }
    }
    puts "detailed route call $call: wires of $removed nets removed"
  }
}
