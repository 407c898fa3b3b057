set top $::env(DESIGN_TOP)
set final_dir $::env(BUILD_DIR)/final
set root [file dirname [file dirname [file normalize [info script]]]]
set pairs {clk_ref clk_div2 clk_ref clk_div4 clk_div2 clk_ref clk_div2 clk_div4 clk_div4 clk_ref clk_div4 clk_div2}
set skew_limit 80.0

# Rising-edge latency of a clock at a clock pin, midway between early and late, as sign-off takes it.
proc latency {pin clock} {
  with_output_to_variable text {report_arrival -digits 3 $pin}
  if {![regexp "\\($clock \\^\\) r (\\S+):(\\S+)" $text -> early late] || ![string is double $early]} {
    return ""
  }
  return [expr {($early + $late) / 2.0}]
}

proc clock_pin {instance clock} {
  foreach pin [get_pins -of_objects $instance] {
    if {[get_property $pin is_register_clock] && [lsearch -exact [lmap c [get_property $pin clocks] {get_name $c}] $clock] >= 0} {
      return $pin
    }
  }
  return ""
}

# one corner
# Setup is taken at SS and hold at FF, each in a session of its own, and the skew of every launch
# and capture register pair at both.
if {[info exists ::env(REPORT_CORNER)]} {
  set corner $::env(REPORT_CORNER)
  set library_folder [file dirname [lindex $::env(LIB_FILES) 0]]
  foreach lib [concat $::env(LIB_FILES) [list $library_folder/asap7sc7p5t_INVBUF_SLVT_SS_nldm_220122.lib.gz]] {
    read_liberty [string map [list _SS_ _${corner}_] $lib]
  }
  read_db $final_dir/$top.odb
  read_spef $final_dir/$top.spef
  set ::clock_tree_built 1
  read_sdc $root/constraints/dme_func.sdc
  set side [expr {$corner eq "SS" ? "max" : "min"}]

  set table [open $final_dir/crossing_$corner.tsv w]
  foreach {launch capture} $pairs {
    set paths [find_timing_paths -from [get_clocks $launch] -to [get_clocks $capture] -path_delay $side \
      -group_path_count 1000000 -endpoint_path_count 1 -sort_by_slack]
    set failing 0
    foreach path $paths {
      if {[get_property $path slack] < 0} {
        incr failing
      }
    }
    set worst [lindex $paths 0]
    set skews {}
    foreach path [find_timing_paths -from [get_clocks $launch] -to [get_clocks $capture] -path_delay max \
      -group_path_count 1000000 -endpoint_path_count 1000 -unique_paths_to_endpoint] {
      set launch_pin [clock_pin [[get_property $path startpoint] instance] $launch]
      set capture_pin [get_property $path endpoint_clock_pin]
      if {$launch_pin ne "" && $capture_pin ne ""} {
        set from [latency $launch_pin $launch]
        set to [latency $capture_pin $capture]
        if {$from ne "" && $to ne ""} {
          lappend skews [expr {$to - $from}]
        }
      }
    }
    puts $table [join [list $launch $capture [llength $paths] $failing \
      [format %.1f [get_property $worst slack]] [get_full_name [get_property $worst endpoint]] \
      [llength $skews] [format %.1f [tcl::mathfunc::min {*}$skews]] [format %.1f [tcl::mathfunc::max {*}$skews]]] \t]
  }
  close $table
  exit 0
}

# report from both corners
proc rows {corner} {
  set file [open $::final_dir/crossing_$corner.tsv]
  set found {}
  foreach line [split [string trim [read $file]] \n] {
    set fields [split $line \t]
    dict set found [lrange $fields 0 1] [lrange $fields 2 end]
  }
  close $file
  return $found
}
set setup [rows SS]
set hold [rows FF]

set failures 0
set lines {}
lappend lines "Crossings between the functional clocks" [string repeat = 39] ""
lappend lines "Setup is timed at SS and hold at FF in the functional mode, on the routed layout with extracted"
lappend lines "parasitics, 5% OCV and the constraints' uncertainty. Each crossing has one clk_ref period, 904.2 ps."
lappend lines "The timer gives that period between clk_ref and a divided clock, and set_max_delay bounds the paths"
lappend lines "between clk_div2 and clk_div4 to it in both directions, while their hold checks stay as timed. No"
lappend lines "crossing has a multicycle path."
lappend lines "" "========  ========  =========  ============  ======  ===========  ======"
lappend lines "Launch    Capture   Endpoints  Setup (ps)    Fail    Hold (ps)    Fail"
lappend lines "========  ========  =========  ============  ======  ===========  ======"
foreach {launch capture} $pairs {
  lassign [dict get $setup [list $launch $capture]] count setup_failing setup_slack
  lassign [dict get $hold [list $launch $capture]] - hold_failing hold_slack
  incr failures [expr {$setup_failing + $hold_failing}]
  lappend lines [format "%-8s  %-8s  %9d  %12.1f  %6d  %11.1f  %6d" $launch $capture $count \
    $setup_slack $setup_failing $hold_slack $hold_failing]
}
lappend lines "========  ========  =========  ============  ======  ===========  ======" ""

lappend lines "Worst endpoints" [string repeat - 15] ""
foreach {launch capture} $pairs {
  lappend lines "- $launch to $capture: setup [lindex [dict get $setup [list $launch $capture]] 3],\
hold [lindex [dict get $hold [list $launch $capture]] 3]"
}
lappend lines ""

lappend lines "Clock skew of the crossing registers" [string repeat - 36] ""
lappend lines "Skew is the capture register's clock latency less the launch register's, midway between early"
lappend lines "and late arrival, over every launch and capture pair of a crossing path. The limit is 80 ps."
lappend lines "" "========  ========  ==========  ==================  =================="
lappend lines "Launch    Capture   Pairs       Skew at SS (ps)     Skew at FF (ps)"
lappend lines "========  ========  ==========  ==================  =================="
foreach {launch capture} $pairs {
  lassign [lrange [dict get $setup [list $launch $capture]] 4 6] count slow_low slow_high
  lassign [lrange [dict get $hold [list $launch $capture]] 4 6] - fast_low fast_high
  foreach value [list $slow_low $slow_high $fast_low $fast_high] {
    if {abs($value) > $skew_limit} {
      incr failures
    }
  }
  lappend lines [format "%-8s  %-8s  %10d  %7.1f to %7.1f  %7.1f to %7.1f" $launch $capture $count \
    $slow_low $slow_high $fast_low $fast_high]
}
lappend lines "========  ========  ==========  ==================  =================="

set file [open $final_dir/crossing_report.rst w]
puts $file [join $lines \n]
close $file
puts "crossing report: [expr {$failures ? "$failures failures" : "every crossing meets setup, hold and skew"}]"
if {$failures} {
  exit 1
}
