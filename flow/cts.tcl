source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/corners.tcl
define_flow_scenes
read_db $::env(BUILD_DIR)/place/$top.odb
if {[[ord::get_db] findMaster BUFx12f_ASAP7_75t_SL] eq "NULL"} {
  read_lef -library $::env(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef
}
read_tree_constraints
set_dont_use $::env(DONT_USE_CELLS)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock M4-M7
set block [ord::get_db_block]

# tree
# One tree grows behind each root gate, and the three are balanced to one insertion delay. SLVT
# buffers keep that delay under 300 ps at the slow corner, where LVT ones came to about 345.
unset_dont_use [get_lib_cells {BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL}]
clock_tree_synthesis -no_gate_clones -root_buf BUFx16f_ASAP7_75t_SL -tree_buf BUFx12f_ASAP7_75t_SL \
  -buf_list {BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL} -max_skew 30
set_dont_use [get_lib_cells *_ASAP7_75t_SL]
estimate_parasitics -placement

# Rising-edge arrival of a clock at a pin at the slow corner, midway between early and late.
proc clock_arrival {iterm clock} {
  with_output_to_variable text {report_arrival -scene slow -digits 3 [sta::db_to_sta_pin $iterm]}
  if {![regexp "\\($clock \\^\\) r (\\S+):(\\S+)" $text -> early late] || ![string is double $early]} {
    return ""
  }
  return [expr {($early + $late) / 2.0}]
}

# mean register arrival
set register_mean {}
foreach clock {clk_ref clk_div2 clk_div4} {
  set total 0.0
  set count 0
  foreach pin [all_registers -clock $clock -rise_clock $clock -clock_pins] {
    if {[get_property [get_lib_cells -of_objects [$pin instance]] is_macro]} {
      continue
    }
    set arrival [clock_arrival [sta::sta_to_db_pin $pin] $clock]
    if {$arrival ne ""} {
      set total [expr {$total + $arrival}]
      incr count
    }
  }
  dict set register_mean $clock [expr {$total / $count}]
}

# memory clock pins
# The tree gives every memory clock pin, 25 fF, a buffer of its own beside the memory, balanced with
# the registers. Move that buffer up one level, onto the input net of the tree buffer that fed it and
# halfway towards that buffer, so that the pin leads its registers by about one buffer delay less
# the longer wire. The memory inputs then need fewer hold buffers, and the read paths gain the same
# time. Each upper net gains one pin per memory pin below it.
set memory_pins {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set port [get_lib_pins -quiet [$master getName]/[[$iterm getMTerm] getName]]
    if {$port eq "" || ![get_property $port is_clock] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set clock [get_name [lindex [get_property [sta::db_to_sta_pin $iterm] clocks] 0]]
    if {[llength [[$iterm getNet] getITerms]] > 2} {
      set name memory_clock_[$inst getId]_[[$iterm getMTerm] getName]
      insert_buffer -buffer_cell BUFx12f_ASAP7_75t_SL -load_pins [sta::db_to_sta_pin $iterm] \
        -buffer_name $name -net_name $name
    }
    lappend memory_pins [list $iterm $clock]
  }
}

proc memory_lead {iterm clock} {
  expr {[dict get $::register_mean $clock] - [clock_arrival $iterm $clock]}
}

proc tree_driver {net} {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
    return ""
  }
  return [$driver getInst]
}

foreach entry $memory_pins {
  lassign $entry iterm clock
  set memory_buffer [tree_driver [$iterm getNet]]
  if {$memory_buffer eq ""} {
    continue
  }
  set feeder [tree_driver [[$memory_buffer findITerm A] getNet]]
  if {$feeder eq ""} {
    continue
  }
  lassign [$feeder getLocation] feeder_x feeder_y
  lassign [$memory_buffer getLocation] x y
  [$memory_buffer findITerm A] disconnect
  [$memory_buffer findITerm A] connect [[$feeder findITerm A] getNet]
  $memory_buffer swapMaster [[ord::get_db] findMaster BUFx16f_ASAP7_75t_SL]
  $memory_buffer setLocation [expr {($x + $feeder_x) / 2}] [expr {($y + $feeder_y) / 2}]
}
estimate_parasitics -placement

foreach entry $memory_pins {
  lassign $entry iterm clock
  puts [format "memory clock %-64s %-9s %5.1f ps before its registers" \
    [get_full_name [sta::db_to_sta_pin $iterm]] $clock [memory_lead $iterm $clock]]
}

# legal tree
detailed_placement

# timing after the tree
# Port delays follow the mean register arrival once the tree stands, so the constraints are read again.
set ::clock_tree_built 1
read_tree_constraints
estimate_parasitics -placement
repair_design
allow_slvt 1
repair_timing -setup -setup_margin $::env(CTS_SETUP_MARGIN)
allow_slvt 0

# Repair hold only once global routing gives the wires. On layout R2 a repair here, on placement
# estimates and a 10 ps margin, added 6,447 buffers, of which 830 were still needed after routing.

# detailed placement
detailed_placement
optimize_mirroring
check_placement -verbose
set cells_legal 1
source $flow_dir/check_supply.tcl

write_stage cts
estimate_parasitics -placement
set report_stage cts
source $flow_dir/report_timing.tcl
foreach scene {slow fast} {
  report_clock_latency -scenes $scene
}
report_worst_slack -max
report_worst_slack -min
report_tns -max
report_tns -min
