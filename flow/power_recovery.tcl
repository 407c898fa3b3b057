# power recovery
# Downsize each cell whose paths keep ample setup slack at the slow corner to the next smaller LVT cell of
# its family, as long as every path through it keeps the floor. The clock block, the tree, the clock gates,
# the reset synchronizer, the spares and the port buffers are left alone, and no cell changes threshold.
# The flops are left alone too: each loads a leaf of its tree, so a smaller flop moves the clock of every
# register on that leaf, which a check of the flop's own paths does not see.
set recovery_floor $::env(SETUP_FLOOR)
set recovery_in_hand 5.0
set block [ord::get_db_block]

proc size_parts {master} {
  if {[regexp {^(.+)x([0-9]+)(f|DC)?_ASAP7_75t_L$} $master -> family drive suffix]} {
    return [list $family $drive]
  }
  return ""
}

# Input capacitance of each input pin of a cell, by pin name.
proc input_caps {cell} {
  set caps {}
  foreach pin [get_lib_pins -of_objects [get_lib_cells $cell]] {
    if {[get_property $pin direction] eq "input"} {
      dict set caps [get_property $pin name] [get_property $pin capacitance]
    }
  }
  return $caps
}

# A smaller cell is taken only where no input pin gets more capacitance, since some of the kit's smaller
# cells load their drivers more, which would slow paths that do not pass through the cell.
proc lighter {smaller larger} {
  set larger_caps [input_caps $larger]
  dict for {pin cap} [input_caps $smaller] {
    if {![dict exists $larger_caps $pin] || $cap > [dict get $larger_caps $pin]} {
      return 0
    }
  }
  return 1
}

# smaller cells of each family
set smaller {}
foreach cell [get_lib_cells *_ASAP7_75t_L] {
  set name [get_name $cell]
  if {[get_property $cell dont_use] || [set parts [size_parts $name]] eq ""} {
    continue
  }
  dict lappend smaller [lindex $parts 0] [list [lindex $parts 1] $name]
}

# Worst setup slack of the paths through a cell's outputs, into its data pin, and through the drivers of
# its inputs, whose load the cell's size changes.
proc worst_through {inst} {
  set pins {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    if {[$iterm isOutputSignal]} {
      lappend pins [list through [sta::db_to_sta_pin $iterm]]
    } else {
      if {[[$iterm getMTerm] getName] eq "D"} {
        lappend pins [list to [sta::db_to_sta_pin $iterm]]
      }
      set driver [$net getFirstOutput]
      if {$driver ne "NULL"} {
        lappend pins [list through [sta::db_to_sta_pin $driver]]
      }
    }
  }
  set worst ""
  foreach entry $pins {
    lassign $entry kind pin
    foreach path [find_timing_paths -$kind $pin -path_delay max -group_path_count 1 -sort_by_slack] {
      set slack [get_property $path slack]
      if {$worst eq "" || $slack < $worst} {
        set worst $slack
      }
    }
  }
  return $worst
}

# scan ends
# The flow's constraints time the scan ports against scan_clk, while sign-off's functional mode times them
# against clk_ref with a port budget, so the cells between a scan port and its chain are left alone. In
# layout L11 a downsized buffer took scan_in[15] into a spare flop's SI to -15.9 ps in func at SS.
proc is_register {inst} {
  set master [[$inst getMaster] getName]
  expr {[[$inst getMaster] isBlock] || [string match SDF* $master] || [string match DFF* $master]}
}

set scan_cells {}
set forward {}
set backward {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    continue
  }
  if {[string match scan_in* [$bterm getName]]} {
    lappend forward $net
  } elseif {[string match scan_out* [$bterm getName]]} {
    lappend backward $net
  }
}
while {[llength $forward]} {
  set forward [lassign $forward net]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && ![is_register $inst] && ![dict exists $scan_cells [$inst getName]]} {
      dict set scan_cells [$inst getName] 1
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend forward [$output getNet]
        }
      }
    }
  }
}
while {[llength $backward]} {
  set backward [lassign $backward net]
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    continue
  }
  set inst [$driver getInst]
  if {![is_register $inst] && ![dict exists $scan_cells [$inst getName]]} {
    dict set scan_cells [$inst getName] 1
    foreach input [$inst getITerms] {
      if {[$input isInputSignal] && [$input getNet] ne "NULL" && [[$input getNet] getSigType] eq "SIGNAL"} {
        lappend backward [$input getNet]
      }
    }
  }
}
puts "power recovery: [dict size $scan_cells] cells between the scan ports and their chains left alone"

set tried 0
set downsized 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {[$inst isDoNotTouch] || [string match u_clock_reset.* $name] || [string match clkbuf_* $name]
      || [string match memory_clock_* $name] || [string match spare_* $name] || [string match ICG* $master]
      || [string match SDF* $master] || [string match DFF* $master] || [dict exists $scan_cells $name]
      || [set parts [size_parts $master]] eq ""} {
    continue
  }
  lassign $parts family drive
  set choices {}
  foreach entry [dict get $smaller $family] {
    if {[lindex $entry 0] < $drive && [lighter [lindex $entry 1] $master]} {
      lappend choices $entry
    }
  }
  set choices [lsort -integer -decreasing -index 0 $choices]
  if {![llength $choices]} {
    continue
  }
  set before [worst_through $inst]
  if {$before eq "" || $before < $recovery_floor + $recovery_in_hand} {
    continue
  }
  incr tried
  replace_cell [get_cells $name] [lindex $choices 0 1]
  set after [worst_through $inst]
  if {$after eq "" || $after < $recovery_floor} {
    replace_cell [get_cells $name] $master
  } else {
    incr downsized
  }
}
puts "power recovery: $downsized of $tried cells downsized, floor $recovery_floor ps"
