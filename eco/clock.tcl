source [file join [file dirname [info script]] .. flow setup.tcl]
read_db $::env(BUILD_DIR)/patch_place/$top.odb
source $::env(BUILD_DIR)/patch_insert/edits.tcl
set block [ord::get_db_block]

# tree of a clock net
# The root is the clock gate that the net hangs from through buffers alone. A net below any other gate,
# such as a reference table word gate, has none.
set roots {}
proc tree_root {net} {
  if {[dict exists $::roots [$net getName]]} {
    return [dict get $::roots [$net getName]]
  }
  set root ""
  set driver [$net getFirstOutput]
  if {$driver ne "NULL"} {
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set root [$inst getName]
    } elseif {[string match BUF* $master]} {
      set input [[$inst findITerm A] getNet]
      if {$input ne "NULL"} {
        set above [tree_root $input]
        if {$above ne ""} {
          set root $above
        }
      }
    }
  }
  dict set ::roots [$net getName] $root
  return $root
}

proc distance {a b} {
  lassign [$a getLocation] ax ay
  lassign [$b getLocation] bx by
  expr {abs($ax - $bx) + abs($ay - $by)}
}

# leaf buffers and chain flops of each tree
# A leaf buffer drives flop clock pins. Scan flops of the tree are the places where a new flop may join
# a chain.
set leaves {}
set chain_flops {}
foreach inst [$block getInsts] {
  if {![string match $::env(SCAN_FLOP_PATTERN) [[$inst getMaster] getName]]} {
    continue
  }
  set clock_net [[$inst findITerm CLK] getNet]
  if {$clock_net eq "NULL"} {
    continue
  }
  set driver [$clock_net getFirstOutput]
  if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
    continue
  }
  set root [tree_root $clock_net]
  if {$root eq ""} {
    continue
  }
  dict set leaves $root [$driver getInst] 1
  dict lappend chain_flops $root $inst
}

# port registers
# A flop whose data comes from an input port through buffers alone. A new flop that reads a port takes the
# leaf of the nearest of these, since the port budgets are set against their clock.
proc port_register {inst} {
  set net [[$inst findITerm D] getNet]
  for {set depth 0} {$net ne "NULL" && $depth < 12} {incr depth} {
    if {[llength [$net getBTerms]] > 0} {
      return 1
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return 0
    }
    set cell [$driver getInst]
    if {![regexp {^(BUF|INV|HB)} [[$cell getMaster] getName]]} {
      return 0
    }
    set net [[lindex [lmap iterm [$cell getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}] 0] getNet]
  }
  return 0
}

# new flops
set added_names [lmap entry $eco_added_registers {lindex $entry 0}]
set joined 0
set new_sinks {}
foreach entry $eco_added_registers {
  lassign $entry name master root reads_port
  set flop [$block findInst $name]
  if {$flop eq "NULL" || ![dict exists $leaves $root]} {
    error "no flop $name or no tree below $root"
  }

  # nearest leaf buffer
  # The leaf is that of the nearest flop of the tree, or of the nearest port register for a flop that reads
  # a port. A leaf takes at most six new sinks, so that its load and the tree's balance
  # move little.
  set best ""
  foreach other [dict get $chain_flops $root] {
    if {[string match eco_* [$other getName]] || [lsearch -exact $added_names [$other getName]] >= 0} {
      continue
    }
    if {$reads_port && ![port_register $other]} {
      continue
    }
    set buffer [[[[$other findITerm CLK] getNet] getFirstOutput] getInst]
    if {[dict exists $new_sinks $buffer] && [dict get $new_sinks $buffer] >= 6} {
      continue
    }
    set length [distance $flop $other]
    if {$best eq "" || $length < $best_length} {
      set best $buffer
      set best_length $length
    }
  }
  [$flop findITerm CLK] connect [[$best findITerm Y] getNet]
  dict incr new_sinks $best

  # The new flop goes into the chain just ahead of the nearest release 1.1 flop of its tree.
  set best ""
  foreach other [dict get $chain_flops $root] {
    if {[lsearch -exact $added_names [$other getName]] >= 0} {
      continue
    }
    set length [distance $flop $other]
    if {$best eq "" || $length < $best_length} {
      set best $other
      set best_length $length
    }
  }
  # The shift enable comes from that flop's own branch of the scan_en tree, which holds its hold buffers.
  set enable [$flop findITerm SE]
  $enable disconnect
  $enable connect [[$best findITerm SE] getNet]

  set next_in [$best findITerm SI]
  set previous [$next_in getNet]
  set own_out [[$flop findITerm QN] getNet]
  [$flop findITerm SI] disconnect
  [$flop findITerm SI] connect $previous
  $next_in disconnect
  $next_in connect $own_out
  dict lappend chain_flops $root $flop
  puts [format "patch clock: %-40s %-32s leaf %-24s chain before %s" $name $root [[[$flop findITerm CLK] getNet] getName] [$best getName]]
  incr joined
}
puts "patch: $joined flops on leaf buffers and in chains"

write_stage patch_clock
