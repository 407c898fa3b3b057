set top $::env(DESIGN_TOP)
set final_dir $::env(BUILD_DIR)/$::env(LAYOUT_STAGE)
set report_dir $final_dir
if {[info exists ::env(CROSSING_REPORT_DIR)]} {
  set report_dir $::env(CROSSING_REPORT_DIR)
}
set root [file dirname [file dirname [file normalize [info script]]]]
set pairs {clk_ref clk_div2 clk_ref clk_div4 clk_div2 clk_ref clk_div2 clk_div4 clk_div4 clk_ref clk_div4 clk_div2}
set classes {functional scan}
set skew_limit 80.0

# The plan gives every crossing one clk_ref period. A smaller budget serves to show that the report fails.
set budget $::env(CLOCK_PERIOD)
if {[info exists ::env(CROSSING_BUDGET)]} {
  set budget $::env(CROSSING_BUDGET)
}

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

# Scan-stitch paths end on a scan flop's SI pin. Every other endpoint, D or a memory pin, carries data.
proc endpoint_class {path} {
  set pin [get_property $path endpoint]
  if {![get_property $pin is_port] && [get_name [get_property $pin liberty_port]] eq "SI"} {
    return scan
  }
  return functional
}

# one corner
# Setup is taken at SS and hold at FF, each in a session of its own, and the skew of every launch
# and capture register pair at both.
if {[info exists ::env(REPORT_CORNER)]} {
  set corner $::env(REPORT_CORNER)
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
  read_sdc $root/constraints/dme_func.sdc
  set side [expr {$corner eq "SS" ? "max" : "min"}]

  # budget between the divided clocks
  # The waveforms give these paths a whole clk_div2 period. Hold them to the crossing budget here.
  set_max_delay $budget -from [get_clocks clk_div2] -to [get_clocks clk_div4]
  set_max_delay $budget -from [get_clocks clk_div4] -to [get_clocks clk_div2]

  set table [open $report_dir/crossing_$corner.tsv w]
  foreach {launch capture} $pairs {
    set paths [find_timing_paths -from [get_clocks $launch] -to [get_clocks $capture] -path_delay $side \
      -group_path_count 1000000 -endpoint_path_count 1 -sort_by_slack]
    foreach class $classes {
      dict set found $class {count 0 failing 0 slack "" endpoint ""}
      set skews($class) {}
    }
    foreach path $paths {
      set class [endpoint_class $path]
      set slack [get_property $path slack]
      set entry [dict get $found $class]
      dict set found $class count [expr {[dict get $entry count] + 1}]
      if {$slack < 0} {
        dict set found $class failing [expr {[dict get $entry failing] + 1}]
      }
      if {[dict get $entry endpoint] eq "" || $slack < [dict get $entry slack]} {
        dict set found $class slack $slack
        dict set found $class endpoint [get_full_name [get_property $path endpoint]]
      }
    }

    foreach path [find_timing_paths -from [get_clocks $launch] -to [get_clocks $capture] -path_delay max \
      -group_path_count 1000000 -endpoint_path_count 1000 -unique_paths_to_endpoint] {
      set launch_pin [clock_pin [[get_property $path startpoint] instance] $launch]
      set capture_pin [get_property $path endpoint_clock_pin]
      if {$launch_pin ne "" && $capture_pin ne ""} {
        set from [latency $launch_pin $launch]
        set to [latency $capture_pin $capture]
        if {$from ne "" && $to ne ""} {
          lappend skews([endpoint_class $path]) [expr {$to - $from}]
        }
      }
    }

    foreach class $classes {
      set entry [dict get $found $class]
      set values $skews($class)
      set slack [dict get $entry slack]
      puts $table [join [list $launch $capture $class [dict get $entry count] [dict get $entry failing] \
        [expr {$slack eq "" ? "-" : [format %.1f $slack]}] [expr {$slack eq "" ? "-" : [dict get $entry endpoint]}] \
        [llength $values] \
        [expr {[llength $values] ? [format %.1f [tcl::mathfunc::min {*}$values]] : "-"}] \
        [expr {[llength $values] ? [format %.1f [tcl::mathfunc::max {*}$values]] : "-"}]] \t]
    }
  }
  close $table

  # named crossings
  # CROSSING_NAMED lists capture registers by pattern, such as a crossing that an ECO added. Each gets
  # its worst path and the skew of its launch and capture pairs.
  set named [open $report_dir/crossing_named_$corner.tsv w]
  if {[info exists ::env(CROSSING_NAMED)]} {
    foreach pattern $::env(CROSSING_NAMED) {
      set pins [get_pins -quiet $pattern/D]
      if {[llength $pins] == 0} {
        puts "crossing report: no register matches $pattern"
        exit 1
      }
      set paths [find_timing_paths -to $pins -path_delay $side -group_path_count 1000 -endpoint_path_count 1 \
        -sort_by_slack]
      set path [lindex $paths 0]
      set launch [get_name [get_property $path startpoint_clock]]
      set capture [get_name [get_property $path endpoint_clock]]
      set values {}
      foreach each $paths {
        set launch_pin [clock_pin [[get_property $each startpoint] instance] $launch]
        set capture_pin [get_property $each endpoint_clock_pin]
        if {$launch_pin ne "" && $capture_pin ne ""} {
          lappend values [expr {[latency $capture_pin $capture] - [latency $launch_pin $launch]}]
        }
      }
      puts $named [join [list $pattern $launch $capture [llength $paths] [format %.1f [get_property $path slack]] \
        [get_full_name [get_property $path startpoint]] [format %.1f [tcl::mathfunc::min {*}$values]] \
        [format %.1f [tcl::mathfunc::max {*}$values]]] \t]
    }
  }
  close $named
  exit 0
}

# report from both corners
proc rows {corner} {
  set file [open $::report_dir/crossing_$corner.tsv]
  set found {}
  foreach line [split [string trim [read $file]] \n] {
    set fields [split $line \t]
    if {[llength $fields] != 10} {
      puts "crossing report: unreadable line in crossing_$corner.tsv: $line"
      exit 1
    }
    dict set found [lrange $fields 0 2] [lrange $fields 3 end]
  }
  close $file
  foreach {launch capture} $::pairs {
    foreach class $::classes {
      if {![dict exists $found [list $launch $capture $class]]} {
        puts "crossing report: crossing_$corner.tsv has no row for $launch to $capture, $class"
        exit 1
      }
    }
  }
  return $found
}
set setup [rows SS]
set hold [rows FF]

# Every crossing must have functional paths, or the search has read the wrong constraints.
set failures 0
foreach {launch capture} $pairs {
  if {[lindex [dict get $setup [list $launch $capture functional]] 0] == 0} {
    puts "crossing report: no functional path from $launch to $capture"
    incr failures
  }
}

set lines {}
lappend lines "Crossings between the functional clocks" [string repeat = 39] ""
lappend lines "Setup is timed at SS and hold at FF in the functional mode, on the routed layout with extracted"
lappend lines "parasitics, 5% OCV and the constraints' uncertainty. Each crossing has a budget of one clk_ref"
lappend lines "period, [format %.1f $budget] ps. The timer gives that period between clk_ref and a divided clock. Between"
lappend lines "clk_div2 and clk_div4 the waveforms give a whole clk_div2 period, so this report bounds those paths"
lappend lines "to the budget in its own session, both ways, with their hold checks as timed. No crossing has a"
lappend lines "multicycle path."
lappend lines ""
lappend lines "Functional paths end on a register's D pin or a memory pin and carry data between the clocks."
lappend lines "Scan-stitch paths end on a scan flop's SI pin. In the functional mode scan_en is 0 and they carry"
lappend lines "nothing, but the timer still times them, so they are given apart."

foreach class $classes {
  set title [dict get {functional "Functional paths" scan "Scan-stitch paths"} $class]
  lappend lines "" $title [string repeat - [string length $title]] ""
  lappend lines "========  ========  =========  ============  ======  ===========  ======"
  lappend lines "Launch    Capture   Endpoints  Setup (ps)    Fail    Hold (ps)    Fail"
  lappend lines "========  ========  =========  ============  ======  ===========  ======"
  foreach {launch capture} $pairs {
    lassign [dict get $setup [list $launch $capture $class]] count setup_failing setup_slack
    lassign [dict get $hold [list $launch $capture $class]] - hold_failing hold_slack
    incr failures [expr {$setup_failing + $hold_failing}]
    lappend lines [format "%-8s  %-8s  %9d  %12s  %6d  %11s  %6d" $launch $capture $count \
      $setup_slack $setup_failing $hold_slack $hold_failing]
  }
  lappend lines "========  ========  =========  ============  ======  ===========  ======" ""
  lappend lines "Worst endpoints:" ""
  foreach {launch capture} $pairs {
    lappend lines "- $launch to $capture: setup ``[lindex [dict get $setup [list $launch $capture $class]] 3]``,\
hold ``[lindex [dict get $hold [list $launch $capture $class]] 3]``"
  }
}

lappend lines "" "Clock skew of the crossing registers" [string repeat - 36] ""
lappend lines "Skew is the capture register's clock latency less the launch register's, midway between early"
lappend lines "and late arrival, over every launch and capture pair of a crossing path. The limit is 80 ps."
foreach class $classes {
  lappend lines "" "[dict get {functional "Functional paths:" scan "Scan-stitch paths:"} $class]" ""
  lappend lines "========  ========  ==========  ==================  =================="
  lappend lines "Launch    Capture   Pairs       Skew at SS (ps)     Skew at FF (ps)"
  lappend lines "========  ========  ==========  ==================  =================="
  foreach {launch capture} $pairs {
    lassign [lrange [dict get $setup [list $launch $capture $class]] 4 6] count slow_low slow_high
    lassign [lrange [dict get $hold [list $launch $capture $class]] 4 6] - fast_low fast_high
    foreach value [list $slow_low $slow_high $fast_low $fast_high] {
      if {$value ne "-" && abs($value) > $skew_limit} {
        incr failures
      }
    }
    lappend lines [format "%-8s  %-8s  %10d  %7s to %7s  %7s to %7s" $launch $capture $count \
      $slow_low $slow_high $fast_low $fast_high]
  }
  lappend lines "========  ========  ==========  ==================  =================="
}

# named crossings from both corners
set named_lines {}
foreach corner {SS FF} {
  set file [open $report_dir/crossing_named_$corner.tsv]
  foreach line [split [string trim [read $file]] \n] {
    set fields [split $line \t]
    if {[llength $fields] != 8} {
      puts "crossing report: unreadable line in crossing_named_$corner.tsv: $line"
      exit 1
    }
    dict set named_rows [lindex $fields 0] $corner [lrange $fields 1 end]
  }
  close $file
}
if {[info exists named_rows]} {
  lappend lines "" "Named crossings" [string repeat - 15] ""
  lappend lines "Each row is a crossing named by its capture registers, with its worst setup at SS, worst hold at"
  lappend lines "FF and the skew of its launch and capture pairs at both corners."
  lappend lines "" "==============================  ========  ========  =====  ==========  =========  ================"
  lappend lines "Capture registers               Launch    Capture   Paths  Setup (ps)  Hold (ps)  Skew (ps)"
  lappend lines "==============================  ========  ========  =====  ==========  =========  ================"
  dict for {pattern corners} $named_rows {
    lassign [dict get $corners SS] launch capture count setup_slack - slow_low slow_high
    lassign [dict get $corners FF] - - - hold_slack - fast_low fast_high
    foreach value [list $slow_low $slow_high $fast_low $fast_high] {
      if {abs($value) > $skew_limit} {
        incr failures
      }
    }
    if {$setup_slack < 0 || $hold_slack < 0} {
      incr failures
    }
    lappend lines [format "%-30s  %-8s  %-8s  %5d  %10s  %9s  %7.1f to %5.1f" "``$pattern``" $launch $capture $count \
      $setup_slack $hold_slack [expr {min($slow_low, $fast_low)}] [expr {max($slow_high, $fast_high)}]]
  }
  lappend lines "==============================  ========  ========  =====  ==========  =========  ================"
}

set file [open $report_dir/crossing_report.rst w]
puts $file [join $lines \n]
close $file
puts "crossing report: [expr {$failures ? "$failures failures" : "every crossing meets setup, hold and skew"}]"
if {$failures} {
  exit 1
}
