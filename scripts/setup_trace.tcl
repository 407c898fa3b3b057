set mode func
set corner $::env(REPORT_CORNER)
set top $::env(DESIGN_TOP)
set final_dir $::env(BUILD_DIR)/$::env(LAYOUT_STAGE)
set root [file dirname [file dirname [file normalize [info script]]]]

# one corner, functional mode
set library_folder [file dirname [lindex $::env(LIB_FILES) 0]]
set libraries $::env(LIB_FILES)
if {"$library_folder/asap7sc7p5t_INVBUF_SLVT_SS_nldm_220122.lib.gz" ni $libraries} {
  lappend libraries $library_folder/asap7sc7p5t_INVBUF_SLVT_SS_nldm_220122.lib.gz
}
foreach lib $libraries {
  read_liberty [string map [list _SS_ _${corner}_] $lib]
}
read_db $final_dir/$top.odb
read_spef $final_dir/$top.spef
set ::clock_tree_built 1
read_sdc $root/constraints/dme_$mode.sdc

# slack histogram
set report [open $final_dir/setup_trace_$corner.txt w]
set ends [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 -slack_max 150]
set bins {0 0 0 0 0 0}
foreach end $ends {
  set slack [get_property $end slack]
  set bin [expr {min(5, int(floor($slack / 25.0)))}]
  if {$bin >= 0} {
    lset bins $bin [expr {[lindex $bins $bin] + 1}]
  }
}
puts $report "setup trace $mode $corner: endpoints under 150 ps, by 25 ps from 0: $bins"
puts "setup trace $mode $corner: worst [format %.1f [get_property [lindex $ends 0] slack]] ps, endpoints under 150 ps by 25 ps: $bins"

# worst endpoints
puts $report ""
foreach end [lrange $ends 0 39] {
  puts $report [format "%8.1f  %s  from %s" [get_property $end slack] [get_full_name [get_property $end endpoint]] \
    [get_full_name [get_property $end startpoint]]]
}

# traced paths
# The worst path, the port path into out_space and the register paths behind it, cell by cell with both
# clock paths.
set traced {u_msg_out.out_space*/D u_pool.gen_lane*.u_lane.u_peak.measure_*/D u_scheduler.gen_carrier*.u_carrier.window_length*/D
  u_scheduler.gen_carrier*.u_carrier.u_sweep.span_late*/D}
if {[info exists ::env(TRACE_PINS)]} {
  set traced $::env(TRACE_PINS)
}
close $report
foreach pattern $traced {
  set pins [get_pins -quiet $pattern]
  if {![llength $pins]} {
    puts "setup trace: no pin matches $pattern"
    exit 1
  }
  with_output_to_variable text {report_checks -to $pins -path_delay max -format full_clock_expanded \
    -fields {fanout cap slew} -digits 1}
  set report [open $final_dir/setup_trace_$corner.txt a]
  puts $report "\n$pattern\n$text"
  close $report
}
