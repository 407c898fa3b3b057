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

# Clock pins of the memories, as pairs of pin and clock name.
proc memory_clock_pins {block} {
  set pins {}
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
      set names [lmap clock [get_property [sta::db_to_sta_pin $iterm] clocks] {get_name $clock}]
      lappend pins [list $iterm [lindex [lsearch -all -inline -not $names scan_clk] 0]]
    }
  }
  return $pins
}

# memory branch
# With MEMORY_CLOCK_BRANCH at 1, the memory clock pins of each clock move off the root gate's net onto a
# branch of their own. Its first buffer stands beside the gate, so the gate's net gains one buffer input
# and no net of the register tree carries a memory pin. Each branch gets a balanced tree of its own, and
# the register tree is built after it, with the branch in place.
set memory_branch [expr {$::env(MEMORY_CLOCK_BRANCH) == 1}]
set branch_heads {}
if {$memory_branch} {
  unset_dont_use [get_lib_cells {BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL}]
  set units [$block getDbUnitsPerMicron]
  set groups {}
  foreach entry [memory_clock_pins $block] {
    lassign $entry iterm clock
    dict lappend groups $clock $iterm
  }
  foreach clock [lsort [dict keys $groups]] {
    set iterms [dict get $groups $clock]
    set gate [[[[lindex $iterms 0] getNet] getFirstOutput] getInst]
    if {![string match ICG* [[$gate getMaster] getName]]} {
      error "memory branch: [[lindex $iterms 0] getName] of $clock is not driven by a root gate"
    }
    lassign [$gate getLocation] x y
    set location [list [expr {double($x) / $units}] [expr {double($y) / $units}]]
    set name memory_clock_branch_${clock}_
    set head [insert_buffer -buffer_cell BUFx16f_ASAP7_75t_SL -load_pins [lmap iterm $iterms {sta::db_to_sta_pin $iterm}] \
      -location $location -buffer_name $name -net_name $name]
    set head [sta::sta_to_db_inst $head]
    dict set branch_heads $clock [list $head $gate $location]
    puts [format "memory branch %-9s %2d pins from %s beside %s" $clock [llength $iterms] [$head getName] [$gate getName]]
  }

  # branch trees
  clock_tree_synthesis -clk_nets [lmap clock [dict keys $branch_heads] {[[[lindex [dict get $branch_heads $clock] 0] findITerm Y] getNet] getName}] \
    -no_gate_clones -root_buf BUFx16f_ASAP7_75t_SL -tree_buf BUFx12f_ASAP7_75t_SL \
    -buf_list {BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL} -max_skew 10

  # lead in the balance
  # The register tree is balanced against the time behind each head. Four tree buffers after the head,
  # about 59 ps at SS, stand for the lead while the tree is built and are taken out after it, so that the
  # registers end later than the memories by about that time. Pads after the head then take the lead
  # down to MEMORY_CLOCK_LEAD. Three stand-ins, about 44 ps, gave leads of only 32.4 to 40.5 ps without a
  # pad in run S36, since the balance and the smaller branch leaves lose about 10 ps of it.
  set stand_ins 4
  proc branch_nets {net} {
    set nets [list [$net getName]]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isOutputSignal] || [[$inst getMaster] isBlock]} {
        continue
      }
      lappend nets {*}[branch_nets [[$inst findITerm Y] getNet]]
    }
    return $nets
  }
  set branch_net_names {}
  dict for {clock entry} $branch_heads {
    lassign $entry head gate location
    set lead_pads {}
    for {set index 0} {$index < $stand_ins} {incr index} {
      set name memory_clock_lead_${clock}_
      set pad [insert_buffer -buffer_cell BUFx12f_ASAP7_75t_SL -net [[$head findITerm Y] getNet] -location $location \
        -buffer_name $name -net_name $name]
      lappend lead_pads [[sta::sta_to_db_inst $pad] getName]
    }
    dict set branch_heads $clock [list $head $gate $location $lead_pads]
    lappend branch_net_names {*}[branch_nets [[$head findITerm Y] getNet]]
  }
  set_cts_config -skip_nets $branch_net_names
}

# tree
# One tree grows behind each root gate, and the three are balanced to one insertion delay. SLVT
# buffers keep that delay under 300 ps at the slow corner, where LVT ones came to about 345.
unset_dont_use [get_lib_cells {BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL}]
clock_tree_synthesis -no_gate_clones -root_buf BUFx16f_ASAP7_75t_SL -tree_buf BUFx12f_ASAP7_75t_SL \
  -buf_list {BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL} -max_skew 30
set_dont_use [get_lib_cells *_ASAP7_75t_SL]

# register leaves
# A tree buffer that drives no buffer and no memory takes CLOCK_LEAF_CELL in place of its BUFx12f. In
# layout J1 the BUFx12f leaves drew 3.3 mW inside themselves, and BUFx8 leaves would have saved 1.3 mW
# of workload power at TT. Resize before the register mean is taken, so that the memory clock lead and
# every later repair see the slower leaves.
set leaf_cell [[ord::get_db] findMaster $::env(CLOCK_LEAF_CELL)]
set leaves_resized 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "BUFx12f_ASAP7_75t_SL" || ![string match clkbuf_* [$inst getName]]} {
    continue
  }
  set leaf 1
  foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[$iterm isInputSignal] && ([$master isBlock] || [string match BUF* [$master getName]]
                                   || [string match INV* [$master getName]])} {
      set leaf 0
      break
    }
  }
  if {$leaf} {
    $inst swapMaster $leaf_cell
    incr leaves_resized
  }
}
puts "register leaves: $leaves_resized resized to $::env(CLOCK_LEAF_CELL)"
estimate_parasitics -placement

# Rising-edge arrival of a clock at a pin at the slow corner, midway between early and late.
proc clock_arrival {iterm clock} {
  with_output_to_variable text {report_arrival -scene slow -digits 3 [sta::db_to_sta_pin $iterm]}
  if {![regexp "\\($clock \\^\\) r (\\S+):(\\S+)" $text -> early late] || ![string is double $early]} {
    return ""
  }
  return [expr {($early + $late) / 2.0}]
}

# mean and latest register arrival
set register_mean {}
set register_latest {}
foreach clock {clk_ref clk_div2 clk_div4} {
  set total 0.0
  set count 0
  set latest 0.0
  foreach pin [all_registers -clock $clock -rise_clock $clock -clock_pins] {
    if {[get_property [get_lib_cells -of_objects [$pin instance]] is_macro]} {
      continue
    }
    set arrival [clock_arrival [sta::sta_to_db_pin $pin] $clock]
    if {$arrival ne ""} {
      set total [expr {$total + $arrival}]
      set latest [expr {max($latest, $arrival)}]
      incr count
    }
  }
  dict set register_mean $clock [expr {$total / $count}]
  dict set register_latest $clock $latest
}

# memory clock pins
if {!$memory_branch} {
  source $flow_dir/memory_feed.tcl
} else {
  source $flow_dir/memory_branch.tcl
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
source $flow_dir/spare_reach.tcl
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
