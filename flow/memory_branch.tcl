# lead buffers out
# Measure the three buffers that stood for the lead, then join the branch tree to its head again.
set pad_delay {}
dict for {clock entry} $branch_heads {
  lassign $entry head gate location lead_pads
  set nearest [$block findInst [lindex $lead_pads end]]
  set farthest [$block findInst [lindex $lead_pads 0]]
  dict set pad_delay $clock [expr {([clock_arrival [$farthest findITerm Y] $clock] \
    - [clock_arrival [$nearest findITerm A] $clock]) / [llength $lead_pads]}]
  set head_net [[$head findITerm Y] getNet]
  foreach iterm [[[$farthest findITerm Y] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm disconnect
      $iterm connect $head_net
    }
  }
  foreach name $lead_pads {
    set pad [$block findInst $name]
    set net [[$pad findITerm Y] getNet]
    odb::dbInst_destroy $pad
    odb::dbNet_destroy $net
  }
}

# head on the root gate's net
# The tree takes a head's input for one more sink and may hang it on a leaf. Move it back onto the root
# gate's net, beside the tree's root buffer, and take out the tree buffers that then drive nothing.
dict for {clock entry} $branch_heads {
  lassign $entry head gate location
  set gate_net [[$gate findITerm GCLK] getNet]
  set input [$head findITerm A]
  set leaf_net [$input getNet]
  if {$leaf_net eq $gate_net} {
    continue
  }
  $input disconnect
  $input connect $gate_net
  while {[llength [$leaf_net getITerms]] == 1} {
    set driver [[$leaf_net getFirstOutput] getInst]
    if {![string match BUF* [[$driver getMaster] getName]]} {
      break
    }
    set next [[$driver findITerm A] getNet]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $leaf_net
    set leaf_net $next
  }
}

# smaller leaves
# Each leaf of a branch tree drives one memory clock pin. Take a BUFx6f for each BUFx12f there:
# in trial H3 the 36 leaves of BUFx12f drew 0.46 mW and put the workload power 0.01 mW over the goal.
set small_leaf [[ord::get_db] findMaster BUFx6f_ASAP7_75t_SL]
set leaves_resized 0
foreach entry [memory_clock_pins $block] {
  lassign $entry iterm clock
  set leaf [[[$iterm getNet] getFirstOutput] getInst]
  if {[[$leaf getMaster] getName] eq "BUFx12f_ASAP7_75t_SL"} {
    $leaf swapMaster $small_leaf
    incr leaves_resized
  }
}
puts "memory branch: $leaves_resized leaves resized to BUFx6f"

# pads to the lead
# A head on the root gate's net reaches its memories earlier than the balance put them. Pad each
# branch after its head, one tree buffer at a time, while its earliest-led memory would still lead the
# register mean by MEMORY_CLOCK_LEAD and a hand of 2 ps after one more pad of the last pad's delay. The
# hand covers the routed branch, whose memory leads came 1.3 ps under to 3.6 ps over the estimate here
# in run S36.
# The memories count in their clock's skew, from the latest register to the earliest memory, which the
# clock report holds to 80 ps. Pad a branch also while that skew stands over 70 ps, even below the lead.
# Without it the grade's clk_ref memories led by 51.1 to 54.4 ps here in layout M2, and its clk_ref skew
# came to 80.7 ps after routing.
proc branch_leads {clock} {
  set leads {}
  foreach iterm [dict get $::memory_groups $clock] {
    lappend leads [expr {[dict get $::register_mean $clock] - [clock_arrival $iterm $clock]}]
  }
  list [tcl::mathfunc::min {*}$leads] [tcl::mathfunc::max {*}$leads]
}

set memory_groups {}
foreach entry [memory_clock_pins $block] {
  lassign $entry iterm clock
  dict lappend memory_groups $clock $iterm
}
set lead [expr {$::env(MEMORY_CLOCK_LEAD) + 2.0}]
set skew_bound 70.0
estimate_parasitics -placement
set branch_state {}
dict for {clock entry} $branch_heads {
  dict set branch_state $clock [list {*}[branch_leads $clock] [dict get $pad_delay $clock] 0 1]
}
for {set pass 1} {$pass <= 8} {incr pass} {
  set added 0
  dict for {clock state} $branch_state {
    lassign $state least greatest step count open
    set skew [expr {[dict get $register_latest $clock] - [dict get $register_mean $clock] + $greatest}]
    if {!$open || ($least - $step < $lead && $skew <= $skew_bound)} {
      dict set branch_state $clock [list $least $greatest $step $count 0]
      continue
    }
    lassign [dict get $branch_heads $clock] head gate location
    set name memory_clock_pad_${clock}_
    insert_buffer -buffer_cell BUFx12f_ASAP7_75t_SL -net [[$head findITerm Y] getNet] -location $location \
      -buffer_name $name -net_name $name
    dict set branch_state $clock [list $least $greatest $step [incr count] 1]
    incr added
  }
  if {!$added} {
    break
  }
  estimate_parasitics -placement
  dict for {clock state} $branch_state {
    lassign $state least greatest step count open
    if {$open} {
      lassign [branch_leads $clock] new_least new_greatest
      dict set branch_state $clock [list $new_least $new_greatest [expr {max($least - $new_least, 1.0)}] $count 1]
    }
  }
}

proc memory_lead {iterm clock} {
  expr {[dict get $::register_mean $clock] - [clock_arrival $iterm $clock]}
}

dict for {clock iterms} $memory_groups {
  lassign [dict get $branch_state $clock] least greatest step count
  puts [format "memory branch %-9s register mean %5.1f ps, latest %5.1f ps, leads %4.1f to %4.1f ps with %d pads, last pad %4.1f ps, stand-ins %4.1f ps each" \
    $clock [dict get $register_mean $clock] [dict get $register_latest $clock] $least $greatest $count $step \
    [dict get $pad_delay $clock]]
  foreach iterm $iterms {
    puts [format "memory clock %-64s %-9s %5.1f ps before its registers" \
      [get_full_name [sta::db_to_sta_pin $iterm]] $clock [memory_lead $iterm $clock]]
  }
}
