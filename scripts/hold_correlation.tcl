set source $::env(CORRELATION_SOURCE)
set mode [expr {$source eq "estimate" ? "both" : $::env(REPORT_MODE)}]
set report_dir $::env(BUILD_DIR)/$::env(LAYOUT_STAGE)
set output_dir $report_dir/correlation
set output $output_dir/[expr {$source eq "estimate" ? "estimate" : "extracted_$mode"}].tsv
set started [clock milliseconds]
file mkdir $output_dir
file delete -force $output

proc fail {text} {
  puts "hold correlation $::source $::mode failed: $text"
  exit 1
}

if {$source ni {estimate extracted}} {
  fail "CORRELATION_SOURCE is estimate or extracted"
}
if {$source eq "extracted" && $mode ni {func shift}} {
  fail "REPORT_MODE is func or shift"
}

# inputs
source [file join [file dirname [file dirname [file normalize [info script]]]] flow setup.tcl]
source $flow_dir/corners.tcl
set database $report_dir/$top.odb
set rules $::env(PLATFORM_DIR)/rcx_patterns.rules
set constraints [expr {$source eq "estimate" ? $::env(SDC_FILE) : "[file dirname $::env(SDC_FILE)]/dme_$mode.sdc"}]
foreach file [list $database $rules $constraints] {
  if {![file readable $file]} {
    fail "no file $file"
  }
}

# Stop on constraints that name an object the design lacks, since the timer would leave them out.
proc read_mode_constraints {file} {
  sta::redirect_string_begin
  read_sdc $file
  set messages [sta::redirect_string_end]
  puts -nonewline $messages
  if {[regexp -line {^.*not found.*$} $messages line]} {
    fail "constraints name an object that the design lacks: $line"
  }
}

if {$source eq "estimate"} {
  # route stage view
  # Both corners and the flow constraints, as the route stage reads them. Its cut of hold between the
  # three functional clocks is left out, so that the crossings are timed too.
  define_flow_scenes
  read_db $database
  set ::clock_tree_built 1
  read_tree_constraints
  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock M4-M7
  set_global_routing_layer_adjustment M2 0.45
  set_global_routing_layer_adjustment M3 0.35
  set_global_routing_layer_adjustment M4-M7 0.20

  # global route in memory
  # The router skips every net that already has wires, so drop them first. Nothing is written back.
  set dropped 0
  foreach net [[ord::get_db_block] getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr dropped
    }
  }
  global_route
  estimate_parasitics -global_routing
  puts "hold correlation estimate: wires of $dropped nets dropped in memory"
} else {
  # ECO stage view
  # The fast scene and one mode's constraints alone, read before extraction, as the ECO stage does.
  read_db $database
  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock M4-M7
  set ::clock_tree_built 1
  define_scene fast -liberty $fast_libraries
  read_mode_constraints $constraints
  extract_parasitics -ext_model_file $rules -for_timing
}
set block [ord::get_db_block]

# annotation
# Nets without wires, such as tie outputs and the open outputs of spare cells, are the only drivers that
# may stay without parasitics.
with_output_to_variable annotation {report_parasitic_annotation}
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
  fail "no annotation summary"
}
set spare_outputs 0
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]]} {
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal]} {
        incr spare_outputs
      }
    }
  }
}
if {$unannotated > 1000 + $spare_outputs} {
  fail "$unannotated drivers have no parasitics"
}

set file [open $output w]
proc record {args} {
  puts $::file [join $args \t]
}
record session $source $mode FF $unannotated

# Leaf cell of a clock pin and the root gate of its tree. The walk climbs through buffers and clock gates
# to the root mux, and the root gate is the last gate on the way.
set climbed {}
proc leaf_and_tree {pin} {
  set key [get_full_name $pin]
  if {[dict exists $::climbed $key]} {
    return [dict get $::climbed $key]
  }
  set cells {}
  set tree -
  set net [[sta::sta_to_db_pin $pin] getNet]
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    lappend cells [$inst getName]
    set master [[$inst getMaster] getName]
    if {[string match BUF* $master]} {
      set net [[$inst findITerm A] getNet]
    } elseif {[string match ICG* $master]} {
      set tree [$inst getName]
      set net [[$inst findITerm CLK] getNet]
    } else {
      break
    }
  }
  set result [list [expr {[llength $cells] ? [lindex $cells 0] : "-"}] $tree]
  dict set ::climbed $key $result
  return $result
}

# Clock pin of a launching register: the one with an arc to the launching pin.
proc launch_clock_pin {start} {
  foreach pin [get_pins -of_objects [$start instance]] {
    if {[get_property $pin is_register_clock] && [llength [get_timing_edges -from $pin -to $start]]} {
      return $pin
    }
  }
  return ""
}

proc endpoint_kind {pin} {
  if {[get_property $pin is_port]} {
    return port
  }
  set iterm [sta::sta_to_db_pin $pin]
  set master [[$iterm getInst] getMaster]
  set name [[$iterm getMTerm] getName]
  if {[$master isBlock]} {
    return memory:[regsub {\[.*} $name {}]
  }
  return [regsub {x[0-9].*} [$master getName] {}]:$name
}

# The two flops without a scan twin take their shift data through a mux in front of D.
proc through_scan_mux {path kind} {
  if {![string match DFFASRHQN:D $kind]} {
    return 0
  }
  foreach point [get_property $path points] {
    if {[string match *_scan_mux/B1 [get_full_name [get_property $point pin]]]} {
      return 1
    }
  }
  return 0
}

# worst hold path of each endpoint
# Each capture clock is a path group of its own, so an endpoint can come more than once: keep its worst.
record columns endpoint mode pin kind slack startpoint start_kind launch_clock capture_clock launch_leaf \
  launch_tree capture_leaf capture_tree scan_mux
proc record_endpoints {mode paths} {
  set worst {}
  foreach path $paths {
    set pin [get_full_name [get_property $path endpoint]]
    if {![dict exists $worst $pin] || [get_property $path slack] < [get_property [dict get $worst $pin] slack]} {
      dict set worst $pin $path
    }
  }
  dict for {name path} $worst {
    set end [get_property $path endpoint]
    set start [get_property $path startpoint]
    set kind [endpoint_kind $end]
    set start_kind [expr {[get_property $start is_port] ? "port" : "register"}]
    set launch {- -}
    set capture {- -}
    set scan_mux [through_scan_mux $path $kind]
    if {[string match *:SI $kind] || $scan_mux} {
      set clock_pin [get_property $path endpoint_clock_pin]
      if {$clock_pin ne ""} {
        set capture [leaf_and_tree $clock_pin]
      }
      if {$start_kind eq "register" && [set clock_pin [launch_clock_pin $start]] ne ""} {
        set launch [leaf_and_tree $clock_pin]
      }
    }
    record endpoint $mode $name $kind [format %.3f [get_property $path slack]] [get_full_name $start] $start_kind \
      [get_name [get_property $path startpoint_clock]] [get_name [get_property $path endpoint_clock]] \
      {*}$launch {*}$capture $scan_mux
  }
  return [dict size $worst]
}

# The flow constraints leave scan_en free, so the estimate times both modes at once: the functional
# clocks stand for func and scan_clk for shift.
set counts {}
if {$source eq "estimate"} {
  set groups {func {clk_ref clk_div2 clk_div4} shift scan_clk}
} else {
  set groups [list $mode [lmap clock [all_clocks] {get_name $clock}]]
}
dict for {group clocks} $groups {
  set paths [find_timing_paths -path_delay min -scenes fast -to [get_clocks $clocks] -group_path_count 1000000 \
    -endpoint_path_count 1]
  set count [record_endpoints $group $paths]
  if {$count == 0} {
    fail "no hold endpoint in $group"
  }
  dict set counts $group $count
}

set seconds [format %.0f [expr {([clock milliseconds] - $started) / 1000.0}]]
record end {*}[dict values $counts]
close $file
puts "hold correlation $source $mode: [join [lmap {group count} $counts {list $count $group}] {, }] endpoints,\
  $unannotated unannotated drivers, $seconds s"
