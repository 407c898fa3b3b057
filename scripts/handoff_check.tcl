set side $::env(HANDOFF_SIDE)
set mode $::env(HANDOFF_MODE)
set corner $::env(HANDOFF_CORNER)
set top $::env(DESIGN_TOP)
set handoff_dir $::env(HANDOFF_DIR)
set work_dir $::env(HANDOFF_WORK_DIR)
set library_folder [file dirname [lindex $::env(LIB_FILES) 0]]

# tolerance
# In one context a model arc differs from the netlist only by its tables over the clock and data slews,
# under 0.5 ps on the final layout in both modes and corners. 2 ps leaves that four times over and is
# under a tenth of the 27 ps setup uncertainty, so an arc off by one small buffer's delay fails.
set tolerance [expr {[info exists ::env(HANDOFF_TOLERANCE)] ? $::env(HANDOFF_TOLERANCE) : 2.0}]

# Worst setup and hold slack of each data port, from an input or to an output. Clock sources are left
# out; a port that no path starts or ends at gets "-".
proc port_figures {} {
  set sources {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend sources [get_full_name $source]
    }
  }
  set rows {}
  foreach port [get_ports *] {
    set name [get_full_name $port]
    if {$name in $sources} {
      continue
    }
    set direction [get_property $port direction]
    set option [expr {$direction eq "input" ? "-from" : "-to"}]
    set row [list $name $direction]
    foreach delay {max min} {
      set worst ""
      foreach path [find_timing_paths $option $port -path_delay $delay -group_path_count 1 -endpoint_path_count 1] {
        set slack [get_property $path slack]
        if {$worst eq "" || $slack < $worst} {
          set worst $slack
        }
      }
      if {$worst eq ""} {
        lappend row -
      } else {
        lappend row [format %.2f $worst]
      }
    }
    lappend rows $row
  }
  return [lsort -dictionary -index 0 $rows]
}

proc write_figures {path rows} {
  set file [open $path w]
  puts $file "port\tdirection\tsetup\thold"
  foreach row $rows {
    puts $file [join $row \t]
  }
  close $file
}

proc read_figures {path} {
  set file [open $path]
  set lines [lrange [split [string trim [read $file]] \n] 1 end]
  close $file
  set figures {}
  foreach line $lines {
    lassign [split $line \t] port direction setup hold
    dict set figures $port [list $direction $setup $hold]
  }
  return $figures
}

# full netlist
# The hand-off netlist and parasitics, timed with the resolved constraints or with the port context.
if {$side eq "netlist"} {
  set libraries $::env(LIB_FILES)
  if {"$library_folder/asap7sc7p5t_INVBUF_SLVT_SS_nldm_220122.lib.gz" ni $libraries} {
    lappend libraries $library_folder/asap7sc7p5t_INVBUF_SLVT_SS_nldm_220122.lib.gz
  }
  foreach lib $libraries {
    read_liberty [string map [list _SS_ _${corner}_] $lib]
  }
  read_verilog $handoff_dir/$top.v
  link_design $top
  read_spef $handoff_dir/${top}_SS_FF.spef
  read_sdc $::env(HANDOFF_CHECK_SDC)
  set rows [port_figures]
  write_figures $::env(HANDOFF_FIGURES) $rows
  puts "netlist $mode $corner: [llength $rows] data ports, figures in $::env(HANDOFF_FIGURES)"

  # a top with the block as its one cell, ports passed straight through
  if {[info exists ::env(HANDOFF_WRAPPER)]} {
    set buses {}
    foreach port [get_ports *] {
      set name [get_full_name $port]
      set direction [get_property $port direction]
      if {[regexp {^(.*)\[(\d+)\]$} $name -> bus bit]} {
        dict lappend buses $bus [list $direction $bit]
      } else {
        dict set buses $name [list [list $direction ""]]
      }
    }
    set lines [list "module ${top}_context ([join [lsort [dict keys $buses]] {, }]);"]
    foreach name [lsort [dict keys $buses]] {
      set bits [dict get $buses $name]
      set direction [lindex $bits 0 0]
      if {[lindex $bits 0 1] eq ""} {
        lappend lines "  $direction $name;"
      } else {
        set indices [lmap bit $bits {lindex $bit 1}]
        lappend lines "  $direction \[[tcl::mathfunc::max {*}$indices]:[tcl::mathfunc::min {*}$indices]\] $name;"
      }
    }
    lappend lines "  $top u_block ([join [lmap name [lsort [dict keys $buses]] {string cat . $name ( $name )}] {, }]);" endmodule
    set file [open $::env(HANDOFF_WRAPPER) w]
    puts $file [join $lines \n]
    close $file
  }
  exit 0
}

# model in the top
read_liberty [string map [list _SS_ _${corner}_] $library_folder/asap7sc7p5t_INVBUF_LVT_SS_nldm_220122.lib.gz]
read_liberty $::env(HANDOFF_LIBERTY)
read_verilog $::env(HANDOFF_WRAPPER)
link_design ${top}_context
read_sdc $::env(HANDOFF_CHECK_SDC)
set model [dict create]
foreach row [port_figures] {
  dict set model [lindex $row 0] [lrange $row 1 end]
}
set netlist [read_figures $::env(HANDOFF_FIGURES)]

# Ports bounded by set_max_delay -ignore_clock_latency are listed, not judged: the model folds the
# clock insertion into its check arc, which the exception cannot take out again, so the top reads
# such a port one insertion delay optimistic.
set file [open $::env(HANDOFF_CHECK_SDC)]
set text [string map [list "\\\n" " "] [read $file]]
close $file
set unlatched {}
foreach line [split $text \n] {
  if {[regexp {^set_max_delay .*-ignore_clock_latency} $line]} {
    foreach {-> port} [regexp -all -inline {get_ports \{([^\}]+)\}} $line] {
      lappend unlatched $port
    }
  }
}

# comparison
# Both sides must time the same ports; a port that only one side times fails like a wrong figure.
set report [open $::env(HANDOFF_REPORT) w]
puts $report [format "%-18s %-6s %-6s %9s %9s %7s %9s %9s %7s  %s" port mode corner \
  "netlist" "model" "setup" "netlist" "model" "hold" verdict]
set failures 0
set timed 0
set unjudged 0
set untimed {}
set worst_difference 0.0
foreach port [lsort -dictionary [lsort -unique [concat [dict keys $netlist] [dict keys $model]]]] {
  set verdict ok
  set line [list $port $mode $corner]
  foreach index {1 2} {
    set ours [expr {[dict exists $netlist $port] ? [lindex [dict get $netlist $port] $index] : "-"}]
    set theirs [expr {[dict exists $model $port] ? [lindex [dict get $model $port] $index] : "-"}]
    if {$ours eq "-" && $theirs eq "-"} {
      lappend line - - -
    } elseif {$ours eq "-" || $theirs eq "-"} {
      lappend line $ours $theirs -
      set verdict "timed on one side only"
    } else {
      set difference [expr {$theirs - $ours}]
      if {$port ni $unlatched} {
        set worst_difference [expr {max($worst_difference, abs($difference))}]
      }
      lappend line $ours $theirs [format %+.2f $difference]
      if {abs($difference) > $tolerance} {
        set verdict "over $tolerance ps"
      }
    }
  }
  if {[lrange $line 3 end] eq {- - - - - -}} {
    lappend untimed $port
    set verdict untimed
  } elseif {$port in $unlatched} {
    set verdict "not judged, max delay without clock latency"
    incr unjudged
    puts "not judged: $port, bounded by set_max_delay -ignore_clock_latency ([lrange $line 3 end])"
  } else {
    incr timed
  }
  if {$verdict ni {ok untimed} && ![string match "not judged*" $verdict]} {
    incr failures
    puts "fail: $port $verdict ([lrange $line 3 end])"
  }
  puts $report [format "%-18s %-6s %-6s %9s %9s %7s %9s %9s %7s  %s" {*}$line $verdict]
}
close $report

# summary by bus
set groups {}
foreach port [dict keys $netlist] {
  regsub {\[\d+\]$} $port {} bus
  dict lappend groups $bus $port
}
puts [format "%-14s %4s %-6s %-6s %9s %9s %7s %9s %9s %7s" port bits mode corner "setup" "model" "diff" "hold" "model" "diff"]
proc worst {values} {
  set values [lsearch -all -inline -not -exact $values -]
  expr {[llength $values] ? [tcl::mathfunc::min {*}$values] : "-"}
}
foreach bus [lsort -dictionary [dict keys $groups]] {
  set cells {}
  foreach index {1 2} {
    set ours [worst [lmap port [dict get $groups $bus] {lindex [dict get $netlist $port] $index}]]
    set theirs [worst [lmap port [dict get $groups $bus] {
      expr {[dict exists $model $port] ? [lindex [dict get $model $port] $index] : "-"}
    }]]
    set spread "-"
    foreach port [dict get $groups $bus] {
      set a [lindex [dict get $netlist $port] $index]
      set b [expr {[dict exists $model $port] ? [lindex [dict get $model $port] $index] : "-"}]
      if {$a ne "-" && $b ne "-" && ($spread eq "-" || abs($b - $a) > abs($spread))} {
        set spread [expr {$b - $a}]
      }
    }
    lappend cells $ours $theirs [expr {$spread eq "-" ? "-" : [format %+.2f $spread]}]
  }
  puts [format "%-14s %4d %-6s %-6s %9s %9s %7s %9s %9s %7s" $bus [llength [dict get $groups $bus]] $mode $corner {*}$cells]
}

# The context gives an output no clock reconvergence credit between its launching register and the
# reference register, which the resolved constraints give. Printed for the record, not judged.
if {[info exists ::env(HANDOFF_SIGNED)]} {
  set signed [read_figures $::env(HANDOFF_SIGNED)]
  foreach direction {input output} {
    set largest 0.0
    foreach port [dict keys $netlist] {
      lassign [dict get $netlist $port] kind setup hold
      if {$kind ne $direction || $port in $unlatched || ![dict exists $signed $port]} {
        continue
      }
      foreach ours [list $setup $hold] theirs [lrange [dict get $signed $port] 1 2] {
        if {$ours ne "-" && $theirs ne "-"} {
          set largest [expr {max($largest, abs($theirs - $ours))}]
        }
      }
    }
    puts [format "context against the resolved constraints, ${direction}s: up to %.2f ps" $largest]
  }
}

set summary [format "%d ports judged, %d not judged, %d untimed, largest difference %.2f ps, tolerance %g ps" $timed \
  $unjudged [llength $untimed] $worst_difference $tolerance]
if {$timed == 0} {
  puts "handoff check $mode $corner: FAIL, no port is timed"
  exit 1
}
if {$failures} {
  puts "handoff check $mode $corner: FAIL, $failures ports off; $summary"
  exit 1
}
puts "handoff check $mode $corner: PASS, $summary"
