# placed timing
# Clocks are ideal before the tree. Derates and uncertainty are those of the constraints.
set report_file [open $::env(BUILD_DIR)/$report_stage/timing.rpt w]
foreach clock {clk_ref clk_div2 clk_div4 scan_clk} {
  set ends [find_timing_paths -path_group $clock -path_delay max -group_path_count 1000000 \
    -endpoint_path_count 1 -sort_by_slack]
  set worst inf
  set total 0.0
  set failing 0
  foreach end $ends {
    set slack [get_property $end slack]
    if {$slack < $worst} {
      set worst $slack
    }
    if {$slack < 0} {
      set total [expr {$total + $slack}]
      incr failing
    }
  }
  puts $report_file [format "%-9s endpoints %6d  failing %6d  wns %9s ps  tns %12.1f ps" \
    $clock [llength $ends] $failing [expr {$worst == inf ? "-" : [format %.1f $worst]}] $total]
}
close $report_file

# worst paths of each clock
foreach clock {clk_ref clk_div2 clk_div4} {
  report_checks -path_group $clock -path_delay max -group_path_count 5 -format full_clock_expanded \
    -fields {fanout cap slew} -digits 1 > $::env(BUILD_DIR)/$report_stage/paths_$clock.rpt
}
report_checks -path_delay max -group_path_count 200 -endpoint_path_count 1 -format end \
  > $::env(BUILD_DIR)/$report_stage/endpoints.rpt
