# scan chains by clock tree and location
# Each chain stays inside one of the three clock trees. In shift every flop takes scan_clk through the
# root mux and one of the three root gates, and a link between two trees sees the derate on both gate
# branches, which on layout R2 called for most of the hold buffers. Chains are shared out among the
# trees by flop count. Within a tree the flops are cut into equal strips by x, and each chain runs up
# and down its own strip, so that chain wires stay short.
set block [ord::get_db_block]
set chains $::env(SCAN_CHAINS)

# tree of a flop
# Before the tree is built, a flop's clock pin is driven by its root gate, or by a reference table word gate
# whose own clock comes from the clk_ref root gate. Follow such a gate up to the root gate above it.
proc clock_tree {inst} {
  set net [[$inst findITerm CLK] getNet]
  if {$net eq "NULL"} {
    error "scan flop [$inst getName] has no clock"
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    error "the clock of scan flop [$inst getName] has no driving cell"
  }
  set gate [$driver getInst]
  while {[string match ICG* [[$gate getMaster] getName]]} {
    set above [[[$gate findITerm CLK] getNet] getFirstOutput]
    if {$above eq "NULL" || ![string match ICG* [[[$above getInst] getMaster] getName]]} {
      break
    }
    set gate [$above getInst]
  }
  return [$gate getName]
}

# Each entry holds the flop, its shift input and its place. The synchronizer flops shift in through
# their scan mux.
set trees {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match $::env(SCAN_FLOP_PATTERN) $master]} {
    set shift_in [$inst findITerm SI]
  } elseif {[string match $::env(ASYNC_FLOP_PATTERN) $master]} {
    set shift_in [[$block findInst "[$inst getName]_scan_mux"] findITerm B1]
  } else {
    continue
  }
  lassign [$inst getLocation] x y
  dict lappend trees [clock_tree $inst] [list $inst $x $y $shift_in]
}

# flops behind one word gate
# Give the flops of each reference table word the centre of the word as their place, so that the word's
# 32 flops follow one another in a chain and only its first and last links cross between gate branches.
# Links between two word gates took 3,257 hold buffers when every flop went by its own place.
set words {}
set sums {}
dict for {tree members} $trees {
  foreach member $members {
    lassign $member inst x y
    set clock_net [[$inst findITerm CLK] getNet]
    set driver [[$clock_net getFirstOutput] getInst]
    if {[$driver getName] ne $tree} {
      set name [$clock_net getName]
      dict lappend words $name $inst
      if {![dict exists $sums $name]} {
        dict set sums $name {0 0}
      }
      lassign [dict get $sums $name] sum_x sum_y
      dict set sums $name [list [expr {$sum_x + $x}] [expr {$sum_y + $y}]]
    }
  }
}
set regrouped {}
dict for {tree members} $trees {
  set placed {}
  foreach member [lsort -integer -index 2 $members] {
    lassign $member inst x y shift_in
    set clock_net [[[$inst findITerm CLK] getNet] getName]
    if {[dict exists $words $clock_net]} {
      set size [llength [dict get $words $clock_net]]
      lassign [dict get $sums $clock_net] sum_x sum_y
      set x [expr {$sum_x / $size}]
      set y [expr {$sum_y / $size}]
    }
    lappend placed [list $inst $x $y $shift_in]
  }
  dict set regrouped $tree $placed
}
set trees $regrouped
puts "scan flops behind word gates: [dict size $words] words"

set count 0
dict for {tree members} $trees {
  incr count [llength $members]
}
if {[dict size $trees] > $chains} {
  error "[dict size $trees] clock trees for $chains scan chains"
}

# chains for each tree
# Every tree gets one chain, and each further chain goes to the tree whose chains are longest, which
# keeps the longest chain as short as the split allows.
set shares {}
dict for {tree members} $trees {
  dict set shares $tree 1
}
for {set given [dict size $trees]} {$given < $chains} {incr given} {
  set longest ""
  dict for {tree members} $trees {
    set length [expr {double([llength $members]) / [dict get $shares $tree]}]
    if {$longest eq "" || $length > $longest_length} {
      set longest $tree
      set longest_length $length
    }
  }
  dict incr shares $longest
}

# strips within each tree
set strips {}
dict for {tree members} $trees {
  set members [lsort -integer -index 1 $members]
  set size [llength $members]
  set parts [dict get $shares $tree]
  puts "scan flops on $tree: $size in $parts chains"
  for {set part 0} {$part < $parts} {incr part} {
    set first [expr {$part * $size / $parts}]
    set last [expr {($part + 1) * $size / $parts - 1}]
    lappend strips [lrange $members $first $last]
  }
}
puts "scan flops: $count in $chains chains"

# The scan ports stand west to east along the south edge, so the strips take them in order of their
# middle flop's x.
set strips [lsort -command {apply {{a b} {
  expr {[lindex $a [expr {[llength $a] / 2}] 1] - [lindex $b [expr {[llength $b] / 2}] 1]}
}}} $strips]

proc disconnect_drivers {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
      $iterm disconnect
      set used 0
      foreach other [$driver getITerms] {
        if {[$other isOutputSignal] && [$other getNet] ne "NULL"} {
          set used 1
        }
      }
      if {!$used} {
        odb::dbInst_destroy $driver
      }
    }
  }
}

# scan output gates
set scan_out_master [[ord::get_db] findMaster $::env(SCAN_OUT_GATE_CELL)]
lassign $::env(SCAN_OUT_GATE_PINS) scan_out_data_pin scan_out_mode_pin scan_out_output_pin
set scan_mode_net [[$block findBTerm $::env(SCAN_MODE_PORT)] getNet]

# snake through a strip
# A strip of a small tree is wide, so the chain runs up and down columns about as wide as a strip of
# the largest tree, in turn, and its links stay short.
set column_width [expr {12 * [$block getDbUnitsPerMicron]}]
proc snake {members width} {
  set xs [lmap member $members {lindex $member 1}]
  set left [tcl::mathfunc::min {*}$xs]
  set columns [expr {max(1, round(([tcl::mathfunc::max {*}$xs] - $left) / double($width)))}]
  set step [expr {(double([tcl::mathfunc::max {*}$xs]) - $left) / $columns + 1}]
  set parts [lrepeat $columns {}]
  foreach member $members {
    set column [expr {int(([lindex $member 1] - $left) / $step)}]
    lset parts $column [concat [lindex $parts $column] [list $member]]
  }
  set order {}
  for {set column 0} {$column < $columns} {incr column} {
    set part [lsort -integer -index 2 [lindex $parts $column]]
    if {$column % 2} {
      set part [lreverse $part]
    }
    set order [concat $order $part]
  }
  return $order
}

for {set chain 0} {$chain < $chains} {incr chain} {
  set members [snake [lindex $strips $chain] $column_width]
  if {$chain % 2} {
    set members [lreverse $members]
  }

  # A chain never ends on the first stage of a synchronizer, whose output would then reach a port directly.
  if {[string match $::env(SYNCHRONIZER_FIRST_STAGE) [[lindex $members end 0] getName]]} {
    set members [linsert [lrange $members 0 end-2] end [lindex $members end] [lindex $members end-1]]
  }

  set scan_in [$block findBTerm "$::env(SCAN_IN_PORT)\[$chain\]"]
  set scan_out [$block findBTerm "$::env(SCAN_OUT_PORT)\[$chain\]"]
  if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
    error "no scan port for chain $chain"
  }
  set previous [$scan_in getNet]
  if {$previous eq "NULL"} {
    set previous [odb::dbNet_create $block "$::env(SCAN_IN_PORT)\[$chain\]"]
    $scan_in connect $previous
  }
  foreach member $members {
    lassign $member flop x y shift_in
    $shift_in disconnect
    $shift_in connect $previous
    set previous [[$flop findITerm QN] getNet]
  }

  # The scan outputs are tied low in the RTL: their tie cells go, and the last flop drives the port
  # through a gate on scan_mode, which keeps the port low in functional mode as the interface requires.
  set port_net [$scan_out getNet]
  if {$port_net ne "NULL"} {
    disconnect_drivers $port_net
    $scan_out disconnect
  }
  lassign [lindex $members end] last_flop last_x last_y
  set gate [odb::dbInst_create $block $scan_out_master "scan_out_gate_$chain"]
  $gate setLocation $last_x $last_y
  $gate setPlacementStatus PLACED
  [$gate findITerm $scan_out_data_pin] connect $previous
  [$gate findITerm $scan_out_mode_pin] connect $scan_mode_net
  set gate_net [odb::dbNet_create $block "scan_out_gated_$chain"]
  [$gate findITerm $scan_out_output_pin] connect $gate_net
  $scan_out connect $gate_net
}
global_connect
