set mode $::env(REPORT_MODE)
set corner $::env(REPORT_CORNER)
set output $::env(BASELINE_DIR)
set root [file dirname [file dirname [file normalize [info script]]]]
file mkdir $output

# one mode and corner
# The layout and its extracted wires are those of a finished sign-off run, read as sign-off reads them.
set library_folder [file dirname [lindex $::env(LIB_FILES) 0]]
set libraries $::env(LIB_FILES)
if {"$library_folder/asap7sc7p5t_INVBUF_SLVT_SS_nldm_220122.lib.gz" ni $libraries} {
  lappend libraries $library_folder/asap7sc7p5t_INVBUF_SLVT_SS_nldm_220122.lib.gz
}
foreach lib $libraries {
  read_liberty [string map [list _SS_ _${corner}_] $lib]
}
read_db $::env(BASELINE_ODB)
read_spef $::env(BASELINE_SPEF_DIR)/$corner.spef
set ::clock_tree_built 1
read_sdc $root/constraints/dme_$mode.sdc

# groups
# Register paths of each clock and each directed crossing leave out paths that start or end at a port,
# which count in their port class.
if {$mode eq "func"} {
  set clocks {clk_ref clk_div2 clk_div4}
  set port_classes {
    sample {from smp_*}
    message_in {from {msg_in_valid msg_in_data* msg_out_ready}}
    message_out {to {msg_in_ready msg_out_valid msg_out_data*}}
    ed_flags {to ed_flag*}
    scan_in {from scan_in*}
    scan_out {to scan_out*}
    reset {from rst_n}
  }
} else {
  set clocks {scan_clk}
  set port_classes {
    scan_in {from {scan_in* scan_en scan_mode}}
    scan_out {to scan_out*}
  }
}

proc is_port {pin} {
  return [get_property $pin is_port]
}

# worst slack, total negative slack and failing endpoints of a path list, with the worst path kept
proc summarize {name paths filter} {
  set worst ""
  set total 0.0
  set failing 0
  set count 0
  set worst_path ""
  foreach path $paths {
    set start [get_property $path startpoint]
    set end [get_property $path endpoint]
    if {$filter && ([is_port $start] || [is_port $end])} {
      continue
    }
    set slack [get_property $path slack]
    incr count
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
      set worst_path $path
    }
    if {$slack < 0} {
      incr failing
      set total [expr {$total + $slack}]
    }
  }
  return [list $name $count $worst $total $failing $worst_path]
}

set table [open $output/groups_${mode}_$corner.tsv w]
set traces [open $output/paths_${mode}_$corner.txt w]
foreach side {max min} {
  set rows {}
  foreach launch $clocks {
    foreach capture $clocks {
      set paths [find_timing_paths -from [get_clocks $launch] -to [get_clocks $capture] -path_delay $side \
        -group_path_count 1000000 -endpoint_path_count 1]
      set name [expr {$launch eq $capture ? "registers $launch" : "crossing $launch to $capture"}]
      lappend rows [summarize $name $paths 1]
    }
  }
  foreach {class ends} $port_classes {
    lassign $ends direction pattern
    set ports [get_ports $pattern]
    set paths [find_timing_paths -$direction $ports -path_delay $side -group_path_count 1000000 -endpoint_path_count 1]
    lappend rows [summarize "ports $class" $paths 0]
  }
  foreach row $rows {
    lassign $row name count worst total failing path
    set kind [expr {$side eq "max" ? "setup" : "hold"}]
    if {$worst eq ""} {
      puts $table [join [list $mode $corner $kind $name 0 - - -] \t]
      continue
    }
    puts $table [join [list $mode $corner $kind $name $count [format %.1f $worst] [format %.1f $total] $failing] \t]
    puts [format "baseline %s %s %-5s %-28s %6d endpoints  worst %8.1f ps  tns %10.1f ps  failing %6d" \
      $mode $corner $kind $name $count $worst $total $failing]
    with_output_to_variable text {report_checks -from [get_property $path startpoint] -to [get_property $path endpoint] \
      -path_delay $side -format full_clock_expanded -fields {fanout cap slew} -digits 1}
    puts $traces "$kind $name\n$text\n"
  }
}
close $table
close $traces

# traced paths
# The accumulator update and the buffer reads, by the worst path into each.
if {$mode eq "func"} {
  set traces [open $output/paths_${mode}_$corner.txt a]
  foreach {name from to} {
    "accumulator update" u_rsrp.u_bank_*.u_macro/rdata_out* u_rsrp.u_bank_*.u_macro/wdata_in*
    "buffer read" u_sample_buffer.*.u_macro/rdata_out* *
  } {
    set from_pins [get_pins -quiet $from]
    if {![llength $from_pins]} {
      puts "baseline: no pin matches $from"
      exit 1
    }
    set to_option {}
    if {$to ne "*"} {
      set to_option [list -to [get_pins $to]]
    }
    with_output_to_variable text {report_checks -from $from_pins {*}$to_option -path_delay max \
      -format full_clock_expanded -digits 1}
    puts $traces "traced $name\n$text\n"
  }
  close $traces
}
