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

