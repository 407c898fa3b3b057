source [file join [file dirname [info script]] setup.tcl]
set step $::env(TRIM_STEP)
set eco_dir $::env(BUILD_DIR)/eco
set margin $::env(HOLD_MARGIN)
set target $::env(SETUP_TARGET)

# hold buffers on memory inputs and input ports
# The repair names its buffers hold<number>. A chain is two or more of them in a row whose last one drives
# memory input pins alone, or whose first one is fed by an input port's buffer. In layout J3 the route
# stage's port repair left 62 buffers beyond the need on the port chains, which the trim then had to pass by.
proc is_hold_buffer {inst} {
  expr {$inst ne "NULL" && [regexp {^hold[0-9]+$} [$inst getName]] && [string match BUF* [[$inst getMaster] getName]]}
}

proc is_port_buffer {inst} {
  if {$inst eq "NULL" || ![string match BUF* [[$inst getMaster] getName]]} {
    return 0
  }
  set net [[$inst findITerm A] getNet]
  expr {$net ne "NULL" && [llength [lmap bterm [$net getBTerms] {
    if {[$bterm getIoType] ne "INPUT"} continue
    set bterm
  }]]}
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

proc input_driver {inst} {
  set net [[$inst findITerm A] getNet]
  if {$net eq "NULL"} {
    return NULL
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    return NULL
  }
  return [$driver getInst]
}

proc trim_chains {} {
  set chains {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![is_hold_buffer $inst]} {
      continue
    }
    set net [output_net $inst]
    if {$net eq "NULL"} {
      continue
    }
    set loads [lmap iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set iterm
    }]
    if {![llength $loads]} {
      continue
    }
    set memory_end [expr {![llength [lmap iterm $loads {
      if {[[[$iterm getInst] getMaster] isBlock]} continue
      set iterm
    }]]}]
    set chain_end [expr {![llength [lmap iterm $loads {
      if {![is_hold_buffer [$iterm getInst]]} continue
      set iterm
    }]]}]
    if {!$chain_end} {
      continue
    }
    set chain [list [$inst getName]]
    set driver [input_driver $inst]
    while {[is_hold_buffer $driver] && [llength [[output_net $driver] getITerms]] == 2} {
      lappend chain [$driver getName]
      set driver [input_driver $driver]
    }
    if {[llength $chain] >= 2 && ($memory_end || [is_port_buffer $driver])} {
      lappend chains $chain
    }
  }
  return $chains
}

# measure
# One mode and corner in a session on extracted wires, as sign-off times them. For each buffer of a
# chain, the worst path through its output and the buffer's own delay on that path.
if {$step eq "measure"} {
  set mode $::env(TRIM_MODE)
  set corner $::env(TRIM_CORNER)
  source $flow_dir/corners.tcl
  read_db $eco_dir/$top.odb
  set ::clock_tree_built 1
  define_scene [expr {$corner eq "FF" ? "fast" : "slow"}] \
    -liberty [expr {$corner eq "FF" ? $fast_libraries : $slow_libraries}]
  read_sdc [file dirname $::env(SDC_FILE)]/dme_$mode.sdc
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules -for_timing
  set side [expr {$corner eq "FF" ? "min" : "max"}]

  set file [open $eco_dir/trim_${mode}_$corner.tsv w]
  set chains [trim_chains]
  foreach chain $chains {
    foreach name $chain {
      set output [get_pins $name/Y]
      set paths [find_timing_paths -through $output -path_delay $side -group_path_count 1 -endpoint_path_count 1]
      if {![llength $paths]} {
        puts $file [join [list [lindex $chain 0] $name untimed -] \t]
        continue
      }
      set path [lindex $paths 0]
      set times {}
      foreach point [get_property $path points] {
        dict set times [get_full_name [get_property $point pin]] [get_property $point arrival]
      }
      if {![dict exists $times $name/A] || ![dict exists $times $name/Y]} {
        error "hold trim: the worst path through $name/Y does not pass its input"
      }
      set delay [expr {[dict get $times $name/Y] - [dict get $times $name/A]}]
      puts $file [join [list [lindex $chain 0] $name [format %.3f [get_property $path slack]] [format %.3f $delay]] \t]
    }
  }
  close $file
  puts "hold trim: $mode $corner, [llength $chains] chains on memory inputs and input ports measured"
  exit
}

# choose and remove
# Take out at most one buffer of each chain, the one of least delay among those whose removal keeps the
# worst hold path through it at the margin in both modes at FF, by its slack less its delay, and setup
# through it above the target in func at SS. Removing a buffer only shortens the setup path through it.
if {$step eq "apply"} {
  source $flow_dir/corners.tcl
  read_db $eco_dir/$top.odb
  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock M4-M7
  set block [ord::get_db_block]
  set measured {}
  foreach session {func_FF shift_FF func_SS} {
    set file [open $eco_dir/trim_$session.tsv]
    foreach line [split [string trim [read $file]] \n] {
      if {$line eq ""} {
        continue
      }
      lassign [split $line \t] root name slack delay
      dict set measured $session $name [list $root $slack $delay]
    }
    close $file
  }
  set best {}
  dict for {name entry} [dict get $measured func_FF] {
    lassign $entry root
    set keeps 1
    set worst_delay 0.0
    foreach session {func_FF shift_FF} {
      if {![dict exists $measured $session $name]} {
        set keeps 0
        break
      }
      lassign [dict get $measured $session $name] root slack delay
      if {$slack eq "untimed"} {
        continue
      }
      if {$slack - $delay < $margin} {
        set keeps 0
      }
      set worst_delay [expr {max($worst_delay, $delay)}]
    }
    if {![dict exists $measured func_SS $name]} {
      set keeps 0
    } else {
      set setup [lindex [dict get $measured func_SS $name] 1]
      if {$setup ne "untimed" && $setup < $target} {
        set keeps 0
      }
    }
    if {$keeps && (![dict exists $best $root] || $worst_delay < [lindex [dict get $best $root] 1])} {
      dict set best $root [list $name $worst_delay]
    }
  }
  set removed [lmap {root entry} $best {lindex $entry 0}]
  puts "hold trim: [dict size [dict get $measured func_FF]] buffers in chains on memory inputs and input ports, [llength $removed] to remove"
  set file [open $eco_dir/trim_removed.txt w]
  puts -nonewline $file [join $removed \n]
  close $file
  if {![llength $removed]} {
    exit
  }

  # Remove them and route their nets again. remove_buffers with no instance strips every buffer, so the
  # list is never empty here.
  # The nets that stay behind reach their sinks with new wires, so their old wires go.
  set sinks {}
  foreach name $removed {
    foreach iterm [[output_net [$block findInst $name]] getITerms] {
      if {![$iterm isOutputSignal]} {
        lappend sinks [list [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
      }
    }
  }
  global_route -start_incremental
  remove_buffers [get_cells $removed]
  foreach sink $sinks {
    lassign $sink inst_name pin_name
    set net [[[$block findInst $inst_name] findITerm $pin_name] getNet]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  foreach name $removed {
    if {[$block findInst $name] ne "NULL"} {
      error "hold trim: $name is still in the layout"
    }
  }
  global_route -end_incremental
  route_in_detail $eco_dir/drc_trim.rpt
  set cells_legal 1
  source $flow_dir/check_supply.tcl
  write_stage eco
  puts "hold trim: [llength $removed] buffers removed"
}
