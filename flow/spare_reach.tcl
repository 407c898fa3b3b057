# spare reach
# A register may lie farther than the spare report's 20.0 um from every spare flop of its clock where two
# columns of the grid stand more than a pitch apart, across a macro column's edge, or where a legalization
# has pushed spare flops aside. Move the nearest spare flop of that clock towards such a register, by the
# excess and a little more, legalize, and measure again. Each stage that moves cells runs this step after
# its last legalization. The limit here keeps 0.3 um in hand for the moves of later stages.
set reach_limit [expr {round(($::env(SPARE_REACH) - 0.3) * [[ord::get_db_block] getDbUnitsPerMicron])}]
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# spare flops and registers by clock
set spare_flops {}
set registers {}
foreach clock $::env(SPARE_CLOCKS) {
  foreach pin [all_registers -clock $clock -rise_clock $clock -clock_pins] {
    set inst [sta::sta_to_db_inst [$pin instance]]
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    if {[string match spare_* [$inst getName]]} {
      dict lappend spare_flops $clock $inst
    } else {
      dict lappend registers $clock $inst
    }
  }
}

# moves and legalization
# A move may take a spare flop away from another register, so each pass measures every register again.
set reach_passes 4
for {set pass 1} {$pass <= $reach_passes} {incr pass} {
  set moved 0
  set farthest 0
  dict for {clock instances} $registers {
    foreach inst $instances {
      lassign [centre $inst] x y
      set best ""
      foreach spare [dict get $spare_flops $clock] {
        lassign [centre $spare] spare_x spare_y
        set distance [expr {abs($x - $spare_x) + abs($y - $spare_y)}]
        if {$best eq "" || $distance < [lindex $best 0]} {
          set best [list $distance $spare $spare_x $spare_y]
        }
      }
      lassign $best distance spare spare_x spare_y
      set farthest [expr {max($farthest, $distance)}]
      if {$distance <= $reach_limit} {
        continue
      }
      set step [expr {$distance - $reach_limit}]
      lassign [$spare getLocation] left bottom
      if {abs($x - $spare_x) >= abs($y - $spare_y)} {
        set left [expr {$left + ($x > $spare_x ? $step : -$step)}]
      } else {
        set bottom [expr {$bottom + ($y > $spare_y ? $step : -$step)}]
      }
      $spare setLocation $left $bottom
      incr moved
      puts [format "spare reach: %s moved %.2f um towards %s" [$spare getName] \
        [expr {double($step) / $units}] [$inst getName]]
    }
  }
  puts [format "spare reach: pass %d, farthest register %.2f um, %d spare flops moved" $pass \
    [expr {double($farthest) / $units}] $moved]
  if {!$moved} {
    break
  }
  detailed_placement
}
if {$moved} {
  puts "spare reach: spare flops still moved in the last of $reach_passes passes"
}
