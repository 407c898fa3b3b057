set mode $::env(REPORT_MODE)
set corner $::env(REPORT_CORNER)
set top $::env(DESIGN_TOP)
set final_dir $::env(BUILD_DIR)/$::env(LAYOUT_STAGE)
set root [file dirname [file dirname [file normalize [info script]]]]
set report_dir $final_dir
if {[info exists ::env(HOLD_REPORT_DIR)] && $::env(HOLD_REPORT_DIR) ne ""} {
  set report_dir $::env(HOLD_REPORT_DIR)
}
set output $report_dir/hold_buffers_${mode}_$corner.tsv
file delete -force $output

proc fail {text} {
  puts "hold buffers $::mode $::corner failed: $text"
  exit 1
}

# inputs
# A missing parasitics file would leave the timer on wire load estimates, so every input must be there.
set database $final_dir/$top.odb
set parasitics $final_dir/$top.spef
set constraints $root/constraints/dme_$mode.sdc
foreach file [list $database $parasitics $constraints] {
  if {![file readable $file]} {
    fail "no file $file"
  }
}

# one corner, one mode
set library_folder [file dirname [lindex $::env(LIB_FILES) 0]]
set libraries $::env(LIB_FILES)
if {"$library_folder/asap7sc7p5t_INVBUF_SLVT_SS_nldm_220122.lib.gz" ni $libraries} {
  lappend libraries $library_folder/asap7sc7p5t_INVBUF_SLVT_SS_nldm_220122.lib.gz
}
foreach lib $libraries {
  read_liberty [string map [list _SS_ _${corner}_] $lib]
}
read_db $database
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

# hold buffers
# The repair names every buffer it inserts hold<number>.
proc is_hold_buffer {inst} {
  expr {[regexp {^hold[0-9]+$} [$inst getName]] && [string match BUF* [[$inst getMaster] getName]]}
}
set hold_buffers {}
foreach inst [$block getInsts] {
  if {[is_hold_buffer $inst]} {
    lappend hold_buffers $inst
  }
}
if {![llength $hold_buffers]} {
  fail "the database holds no hold buffers"
}

# parasitics
# Nets without wires, such as tie outputs, and the open outputs of spare cells are the only drivers that
# the extraction may leave out.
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
read_spef $parasitics
with_output_to_variable annotation {report_parasitic_annotation}
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
  fail "no annotation summary"
}
if {$unannotated > 1000 + $spare_outputs} {
  fail "$unannotated drivers have no parasitics"
}

set ::clock_tree_built 1
sta::redirect_string_begin
read_sdc $constraints
set messages [sta::redirect_string_end]
puts -nonewline $messages
if {[regexp -line {^.*not found.*$} $messages line]} {
  fail "constraints name an object that the design lacks: $line"
}

set file [open $output w]
proc record {args} {
  puts $::file [join $args \t]
}
proc microns {value} {
  format %.2f [expr {double($value) / $::micron}]
}
proc center {inst} {
  set box [$inst getBBox]
  list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
}
record session $mode $corner [llength $hold_buffers] $unannotated

# die and macros
set die [$block getDieArea]
record die [microns [$die xMin]] [microns [$die yMin]] [microns [$die xMax]] [microns [$die yMax]]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    record macro [$inst getName] [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]
  }
}

# Rising-edge arrival of a clock at a clock pin, early and late, as the timer has it for this session.
set arrivals {}
proc arrival {pin clock} {
  set key "[get_full_name $pin] $clock"
  if {[dict exists $::arrivals $key]} {
    return [dict get $::arrivals $key]
  }
  with_output_to_variable text {report_arrival -digits 3 $pin}
  if {![regexp "\\($clock \\^\\) r (\\S+):(\\S+)" $text -> early late] || ![string is double -strict $early]} {
    set result {- -}
  } else {
    set result [list $early $late]
  }
  dict set ::arrivals $key $result
  return $result
}

# Clock pin of a launching instance: the register clock pin with an arc to the launching pin.
proc launch_clock_pin {start clock} {
  set inst [$start instance]
  if {$inst eq "NULL" || $inst eq ""} {
    return ""
  }
  foreach pin [get_pins -of_objects $inst] {
    if {![get_property $pin is_register_clock]} {
      continue
    }
    if {[llength [get_timing_edges -from $pin -to $start]]} {
      return $pin
    }
  }
  return ""
}

# Leaf buffer of a clock pin, and the chain of tree cells above it up to the root gate or mux.
set ancestry {}
proc tree_cells {pin} {
  set iterm [sta::sta_to_db_pin $pin]
  set cells {}
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    set name [$inst getName]
    if {[dict exists $::ancestry $name]} {
      return [concat $cells [dict get $::ancestry $name]]
    }
    lappend cells $name
    set master [[$inst getMaster] getName]
    if {[string match BUF* $master]} {
      set net [[$inst findITerm A] getNet]
    } elseif {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } else {
      break
    }
  }
  return $cells
}
proc leaf_and_ancestry {pin} {
  set cells [tree_cells $pin]
  for {set i 0} {$i < [llength $cells]} {incr i} {
    dict set ::ancestry [lindex $cells $i] [lrange $cells $i end]
  }
  return $cells
}

# Endpoint of a pin: what checks it, by its own cell.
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

proc pin_place {pin} {
  if {[get_property $pin is_port]} {
    set bterm [$::block findBTerm [get_full_name $pin]]
    set box [$bterm getBBox]
    return [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
  }
  set iterm [sta::sta_to_db_pin $pin]
  if {[[[$iterm getInst] getMaster] isBlock]} {
    set box [$iterm getBBox]
    return [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
  }
  return [center [$iterm getInst]]
}

# Launch and capture side of a hold path: clock pins, their arrivals, leaves and places.
proc clock_pins {path} {
  set start [get_property $path startpoint]
  set launch_pin ""
  if {![get_property $start is_port]} {
    set launch_pin [launch_clock_pin $start [get_name [get_property $path startpoint_clock]]]
  }
  list $launch_pin [get_property $path endpoint_clock_pin]
}
proc clock_side {pin clock} {
  if {$pin eq ""} {
    return {- - - - - - - -}
  }
  lassign [arrival $pin $clock] early late
  set cells [leaf_and_ancestry $pin]
  if {![llength $cells]} {
    return [list [get_full_name $pin] $early $late - {*}[pin_place $pin] - -]
  }
  set leaf [lindex $cells 0]
  list [get_full_name $pin] $early $late $leaf {*}[pin_place $pin] {*}[center [$::block findInst $leaf]]
}

# Tree cells below the point where the launch and capture clock paths part, on the longer side.
proc parting_depth {launch_pin capture_pin} {
  if {$launch_pin eq "" || $capture_pin eq ""} {
    return -
  }
  set launch_cells [leaf_and_ancestry $launch_pin]
  set capture_cells [leaf_and_ancestry $capture_pin]
  set launch_depth [llength $launch_cells]
  set capture_depth 0
  foreach cell $capture_cells {
    set position [lsearch -exact $launch_cells $cell]
    if {$position >= 0} {
      set launch_depth $position
      break
    }
    incr capture_depth
  }
  expr {max($launch_depth, $capture_depth)}
}

proc path_columns {path} {
  set start [get_property $path startpoint]
  set end [get_property $path endpoint]
  set launch_clock [get_name [get_property $path startpoint_clock]]
  set capture_clock [get_name [get_property $path endpoint_clock]]
  lassign [clock_pins $path] launch_pin capture_pin
  list [format %.3f [get_property $path slack]] [get_full_name $end] [endpoint_kind $end] {*}[pin_place $end] \
    [get_full_name $start] [expr {[get_property $start is_port] ? "port" : [endpoint_kind $start]}] \
    $launch_clock $capture_clock [format %.3f [expr {[$path check_crpr] * 1e12}]] \
    {*}[clock_side $launch_pin $launch_clock] {*}[clock_side $capture_pin $capture_clock] \
    [parting_depth $launch_pin $capture_pin]
}
set path_header {slack endpoint endpoint_kind endpoint_x endpoint_y startpoint startpoint_kind launch_clock
  capture_clock crpr launch_pin launch_early launch_late launch_leaf launch_x launch_y launch_leaf_x launch_leaf_y
  capture_pin capture_early capture_late capture_leaf capture_x capture_y capture_leaf_x capture_leaf_y parting_depth}

# chains
# A chain is the tree of hold buffers below one buffer whose input comes from other logic. Each sink
# pin it feeds is timed through its worst hold path, and the buffers on that path give its delay.
record columns buffer name master x y parent
set roots {}
foreach inst $hold_buffers {
  set driver [[[$inst findITerm A] getNet] getFirstOutput]
  set parent -
  if {$driver ne "NULL" && [is_hold_buffer [$driver getInst]]} {
    set parent [[$driver getInst] getName]
  }
  record buffer [$inst getName] [[$inst getMaster] getName] {*}[center $inst] $parent
  if {$parent eq "-"} {
    lappend roots $inst
  }
}

set sinks {}
proc walk {inst path} {
  lappend path [$inst getName]
  set net [[$inst findITerm Y] getNet]
  if {$net eq "NULL"} {
    lappend ::sinks [list "" $path]
    return
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    if {[is_hold_buffer [$iterm getInst]]} {
      walk [$iterm getInst] $path
    } else {
      lappend ::sinks [list [sta::db_to_sta_pin $iterm] $path]
    }
  }
  foreach bterm [$net getBTerms] {
    lappend ::sinks [list [get_ports [$bterm getName]] $path]
  }
}
foreach inst $roots {
  walk $inst {}
}

# Worst hold path through a sink pin, or nothing where the pin is untimed.
proc worst_path {pin} {
  set paths [find_timing_paths -through $pin -path_delay min -group_path_count 1 -endpoint_path_count 1]
  if {![llength $paths] && ![get_property $pin is_port]} {
    set paths [find_timing_paths -to $pin -path_delay min -group_path_count 1 -endpoint_path_count 1]
  }
  lindex $paths 0
}

# Each buffer's share of a path runs from its input to the next buffer's input, the last one's to its output.
proc buffer_delays {path buffers} {
  set times {}
  foreach point [get_property $path points] {
    dict set times [get_full_name [get_property $point pin]] [get_property $point arrival]
  }
  set delays {}
  foreach name $buffers next [lrange $buffers 1 end] {
    set end [expr {$next eq "" ? "$name/Y" : "$next/A"}]
    if {![dict exists $times $name/A] || ![dict exists $times $end]} {
      fail "the path to [get_full_name [get_property $path endpoint]] misses buffer $name"
    }
    lappend delays [format %.3f [expr {[dict get $times $end] - [dict get $times $name/A]}]]
  }
  return $delays
}

record columns sink pin kind x y buffers delays chain_delay {*}$path_header
set untimed 0
foreach entry $sinks {
  lassign $entry pin buffers
  if {$pin eq ""} {
    record sink - open - - [join $buffers ,] - - untimed
    incr untimed
    continue
  }
  set head [list [get_full_name $pin] [endpoint_kind $pin] {*}[pin_place $pin] [join $buffers ,]]
  set path [worst_path $pin]
  if {$path eq ""} {
    record sink {*}$head - - untimed
    incr untimed
    continue
  }
  set delays [buffer_delays $path $buffers]
  record sink {*}$head [join $delays ,] [format %.3f [tcl::mathop::+ {*}$delays]] {*}[path_columns $path]
}

# scan links
# Every shift input, with or without a chain, so that links of one leaf and of two can be compared.
set shift_inputs {}
foreach inst [$block getInsts] {
  if {[string match $::env(SCAN_FLOP_PATTERN) [[$inst getMaster] getName]]} {
    lappend shift_inputs [sta::db_to_sta_pin [$inst findITerm SI]]
  }
}
if {![llength $shift_inputs]} {
  fail "no scan flop matches $::env(SCAN_FLOP_PATTERN)"
}
record columns link {*}$path_header
set links 0
foreach path [find_timing_paths -to $shift_inputs -path_delay min -group_path_count 1000000 -endpoint_path_count 1] {
  record link {*}[path_columns $path]
  incr links
}

# memory clock pins and register means
set memory_clock_pins {}
foreach inst [$block getInsts] {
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
record columns register_mean clock registers mean
record columns memory_clock pin clock early late leaf
foreach clock [lmap clock [all_clocks] {get_name $clock}] {
  set total 0.0
  set count 0
  foreach pin [all_registers -clock $clock -rise_clock $clock -clock_pins] {
    if {[[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock]} {
      continue
    }
    lassign [arrival $pin $clock] early late
    if {$early ne "-"} {
      set total [expr {$total + ($early + $late) / 2.0}]
      incr count
    }
  }
  if {$count} {
    record register_mean $clock $count [format %.3f [expr {$total / $count}]]
  }
  foreach pin $memory_clock_pins {
    lassign [arrival $pin $clock] early late
    if {$early ne "-"} {
      record memory_clock [get_full_name $pin] $clock $early $late [lindex [leaf_and_ancestry $pin] 0]
    }
  }
}

# paths launched by the memories
# An earlier memory clock also launches read data earlier, so these endpoints lose what the inputs gain.
record columns memory_launch {*}$path_header
set launched 0
foreach path [find_timing_paths -from $memory_clock_pins -path_delay min -group_path_count 1000000 \
  -endpoint_path_count 1 -slack_max 100] {
  record memory_launch {*}[path_columns $path]
  incr launched
}
set worst_read inf
foreach path [find_timing_paths -from $memory_clock_pins -path_delay min -group_path_count 1 -endpoint_path_count 1] {
  set worst_read [expr {min($worst_read, [get_property $path slack])}]
}
record memory_launch_worst [format %.3f $worst_read]

# An earlier memory clock takes the same time from setup at the memory inputs.
set memory_inputs {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [sta::db_to_sta_pin $iterm] ni $memory_clock_pins} {
        lappend memory_inputs [sta::db_to_sta_pin $iterm]
      }
    }
  }
}
set worst_setup inf
foreach path [find_timing_paths -to $memory_inputs -path_delay max -group_path_count 1 -endpoint_path_count 1] {
  set worst_setup [expr {min($worst_setup, [get_property $path slack])}]
}
record memory_input_setup_worst [format %.3f $worst_setup]

# chains bypassed
# The extracted parasitics know only the routed nets, so the change that bypassing the chains makes to each
# sink's slack is taken on placement estimates, before and after removing every hold buffer. The helper adds
# that change to the routed slack. The database on disk is left as it was.
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement
set estimated {}
foreach entry $sinks {
  lassign $entry pin buffers
  if {$pin ne "" && [set path [worst_path $pin]] ne ""} {
    dict set estimated [get_full_name $pin] [list [get_property $path slack] [tcl::mathop::+ {*}[buffer_delays $path $buffers]]]
  }
}
set cells_before [llength [$block getInsts]]
remove_buffers [get_cells [lmap inst $hold_buffers {$inst getName}]]
set removed [expr {$cells_before - [llength [$block getInsts]]}]
estimate_parasitics -placement
record columns bypass pin estimated_slack estimated_chain_delay bypassed_slack
foreach entry $sinks {
  set pin [lindex $entry 0]
  if {$pin eq "" || ![dict exists $estimated [get_full_name $pin]]} {
    continue
  }
  set path [worst_path $pin]
  set bypassed [expr {$path eq "" ? "untimed" : [format %.3f [get_property $path slack]]}]
  record bypass [get_full_name $pin] {*}[lmap value [dict get $estimated [get_full_name $pin]] {format %.3f $value}] $bypassed
}
record bypass_removed $removed

record end [llength $hold_buffers] [llength $roots] [llength $sinks] $untimed $links $launched
close $file
puts "hold buffers $mode $corner: [llength $hold_buffers] buffers, [llength $roots] chains, [llength $sinks] sinks\
  ($untimed untimed), $links scan links, $launched memory-launched endpoints"
