set mode $::env(REPORT_MODE)
set corner $::env(REPORT_CORNER)
set top $::env(DESIGN_TOP)
set final_dir $::env(BUILD_DIR)/$::env(LAYOUT_STAGE)
set root [file dirname [file dirname [file normalize [info script]]]]

# one corner, one mode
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

# limits of the specification, in ps
set insertion_limit {clk_ref 350 clk_div2 420 clk_div4 420}
set skew_limit 80
set port_limit 25

set report [open $final_dir/clock_report_${mode}_$corner.txt w]
set failures 0
proc line {text} {
  puts $::report $text
  puts $text
}
proc judge {value limit} {
  if {$value > $limit} {
    incr ::failures
    return over
  }
  return within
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

line "clock tree, mode $mode, corner $corner, latency midway between early and late arrival"

# memory clock pins
set memory_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set port [get_lib_pins -quiet [$master getName]/[[$iterm getMTerm] getName]]
    if {$port ne "" && [get_property $port is_clock] && [$iterm getNet] ne "NULL"} {
      lappend memory_clock_pins [sta::db_to_sta_pin $iterm]
    }
  }
}

# insertion and skew per clock
set clocks [lmap clock [all_clocks] {get_name $clock}]
set register_latency {}
set register_mean {}
foreach clock $clocks {
  set latencies {}
  foreach pin [all_registers -clock $clock -rise_clock $clock -clock_pins] {
    set value [latency $pin $clock]
    if {$value ne ""} {
      dict set latencies [get_full_name $pin] $value
    }
  }
  set memory_pins {}
  foreach pin $memory_clock_pins {
    set value [latency $pin $clock]
    if {$value ne ""} {
      lappend memory_pins [list [get_full_name $pin] $value]
    }
  }
  if {![dict size $latencies]} {
    continue
  }
  set values [dict values $latencies]
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  set insertion [tcl::mathfunc::max {*}$values]
  set skew [expr {$insertion - [tcl::mathfunc::min {*}$values]}]
  dict set register_latency $clock $latencies
  dict set register_mean $clock $mean
  set verdict [judge $skew $skew_limit]
  if {[dict exists $insertion_limit $clock]} {
    set limit [dict get $insertion_limit $clock]
    line [format "%-9s registers %6d  insertion %6.1f ps (limit %d, %s)  mean %6.1f ps  skew %5.1f ps (limit %d, %s)" \
      $clock [llength $values] $insertion $limit [judge $insertion $limit] $mean $skew $skew_limit $verdict]
  } else {
    line [format "%-9s registers %6d  insertion %6.1f ps  mean %6.1f ps  skew %5.1f ps (limit %d, %s)" \
      $clock [llength $values] $insertion $mean $skew $skew_limit $verdict]
  }
  foreach entry [lsort -real -index 1 $memory_pins] {
    lassign $entry name value
    line [format "  memory %-66s %6.1f ps, %5.1f ps before the registers' mean" $name $value [expr {$mean - $value}]]
  }
}

# crossings
# Every launch and capture register pair of a path between two of the functional clocks.
foreach launch $clocks {
  foreach capture $clocks {
    if {$launch eq $capture || "scan_clk" in [list $launch $capture]} {
      continue
    }
    set paths [find_timing_paths -from [get_clocks $launch] -to [get_clocks $capture] -path_delay max \
      -group_path_count 1000000 -endpoint_path_count 1000 -unique_paths_to_endpoint]
    set skews {}
    foreach path $paths {
      set launch_pin [clock_pin [[get_property $path startpoint] instance] $launch]
      set capture_pin [get_property $path endpoint_clock_pin]
      if {$launch_pin eq "" || $capture_pin eq ""} {
        continue
      }
      set from [latency $launch_pin $launch]
      set to [latency $capture_pin $capture]
      if {$from ne "" && $to ne ""} {
        lappend skews [expr {$to - $from}]
      }
    }
    if {![llength $skews]} {
      continue
    }
    set widest [tcl::mathfunc::max {*}[lmap skew $skews {expr {abs($skew)}}]]
    line [format "crossing %-8s to %-8s pairs %6d  skew %6.1f to %6.1f ps (limit %d, %s)" $launch $capture \
      [llength $skews] [tcl::mathfunc::min {*}$skews] [tcl::mathfunc::max {*}$skews] $skew_limit [judge $widest $skew_limit]]
  }
}

# port registers
# Registers that take an input port or drive an output port, against their clock's mean arrival.
if {$mode eq "func"} {
  set inputs [get_ports {smp_* msg_in_valid msg_in_data* msg_out_ready scan_in*}]
  set outputs [get_ports {msg_in_ready msg_out_valid msg_out_data* ed_flag* scan_out*}]
  set registers {}
  foreach path [find_timing_paths -from $inputs -path_delay max -group_path_count 1000000 -endpoint_path_count 1] {
    set pin [get_property $path endpoint_clock_pin]
    if {$pin ne ""} {
      dict set registers [get_full_name $pin] $pin
    }
  }
  foreach path [find_timing_paths -to $outputs -path_delay max -group_path_count 1000000 -endpoint_path_count 1000 \
    -unique_paths_to_endpoint] {
    set pin [clock_pin [[get_property $path startpoint] instance] clk_ref]
    if {$pin ne ""} {
      dict set registers [get_full_name $pin] $pin
    }
  }
  set mean [dict get $register_mean clk_ref]
  set offsets {}
  dict for {name pin} $registers {
    set value [latency $pin clk_ref]
    if {$value ne ""} {
      lappend offsets [list [expr {$value - $mean}] $name]
    }
  }
  set offsets [lsort -real -index 0 $offsets]
  set worst [tcl::mathfunc::max {*}[lmap entry $offsets {expr {abs([lindex $entry 0])}}]]
  line [format "port registers of clk_ref %5d  from %6.1f to %6.1f ps of the mean (limit %d, %s)" [llength $offsets] \
    [lindex $offsets 0 0] [lindex $offsets end 0] $port_limit [judge $worst $port_limit]]
  foreach entry [list [lindex $offsets 0] [lindex $offsets end]] {
    line [format "  port register %-60s %6.1f ps" [lindex $entry 1] [lindex $entry 0]]
  }
}

# clock pin slew
# Only a limit that the constraints set is judged here; sign-off holds the typical corner to its own.
set limit ""
set text [read [set file [open $root/constraints/dme_$mode.sdc]]]
close $file
regexp -line {^\s*set_max_transition\s+-clock_path\s+(\S+)} $text -> limit
set worst 0.0
set worst_pin ""
foreach clock $clocks {
  foreach pin [all_registers -clock $clock -clock_pins] {
    set slew [get_property $pin slew_max]
    if {$slew > $worst} {
      set worst $slew
      set worst_pin [get_full_name $pin]
    }
  }
}
if {$limit eq ""} {
  line [format "clock pin slew %5.1f ps at %s (no limit in the constraints)" $worst $worst_pin]
} else {
  line [format "clock pin slew %5.1f ps at %s (limit %s, %s)" $worst $worst_pin $limit [judge $worst $limit]]
}

close $report
puts "clock report $mode $corner: [expr {$failures ? "$failures over" : "within every limit"}]"
if {$failures} {
  exit 1
}
