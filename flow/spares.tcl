# spare cells
# Clusters of spare cells stand on a grid over the standard-cell area, so that a later metal-only fix
# finds gates and a flop of each functional clock near any register. They are laid in after global
# placement and before the chains are stitched, so that each spare flop joins a chain of its own tree.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

# pitch
# The pitch across is a whole number of sites and the pitch up a whole number of rows, both rounded down,
# so that the grid points stand on legal places and no two neighbours lie more than the pitch apart.
set pitch [expr {round($::env(SPARE_PITCH) * $dbu)}]
set pitch_x [expr {($pitch / $site_width) * $site_width}]
set pitch_y [expr {($pitch / $row_height) * $row_height}]
proc on_site {x} {
  set core [[ord::get_db_block] getCoreArea]
  expr {[$core xMin] + (($x - [$core xMin]) / $::site_width) * $::site_width}
}
proc on_row {y} {
  set core [[ord::get_db_block] getCoreArea]
  expr {[$core yMin] + (($y - [$core yMin]) / $::row_height) * $::row_height}
}

# macro keep-outs
lassign $::env(MACRO_PLACE_HALO) halo_x halo_y
set halo_x [expr {round($halo_x * $dbu)}]
set halo_y [expr {round($halo_y * $dbu)}]
set keepouts {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend keepouts [list [expr {[$box xMin] - $halo_x}] [expr {[$box yMin] - $halo_y}] \
      [expr {[$box xMax] + $halo_x}] [expr {[$box yMax] + $halo_y}]]
  }
}

proc on_keepout {x y} {
  foreach box $::keepouts {
    lassign $box left bottom right top
    if {$x >= $left && $x <= $right && $y >= $bottom && $y <= $top} {
      return 1
    }
  }
  return 0
}

# bands
# The free stretches of the core's middle row are the bands between and beside the macro columns.
set middle [expr {([$core yMin] + [$core yMax]) / 2}]
set crossing {}
foreach box $keepouts {
  lassign $box left bottom right top
  if {$bottom <= $middle && $top >= $middle} {
    lappend crossing [list $left $right]
  }
}
set bands {}
set edge [$core xMin]
foreach span [lsort -integer -index 0 $crossing] {
  lassign $span left right
  if {$left > $edge} {
    lappend bands [list $edge $left]
  }
  set edge [expr {max($edge, $right)}]
}
if {$edge < [$core xMax]} {
  lappend bands [list $edge [$core xMax]]
}

# columns
# A band gets as many columns as pitches fit across it, at least one, centred in it. The ingress band,
# the bank-select channel and the east band are each narrower than a pitch and so get one column down
# their middle. Each macro column gets one down its centre as well, for the rows below its macros.
set columns {}
foreach band $bands {
  lassign $band left right
  set count [expr {max(1, int(round(double($right - $left) / $pitch)))}]
  set first [on_site [expr {$left + (($right - $left) - ($count - 1) * $pitch_x) / 2}]]
  for {set index 0} {$index < $count} {incr index} {
    lappend columns [expr {$first + $index * $pitch_x}]
  }
}
foreach span $crossing {
  lassign $span left right
  lappend columns [on_site [expr {($left + $right) / 2}]]
}
set columns [lsort -integer -unique $columns]

# rows
set height [expr {[$core yMax] - [$core yMin]}]
set row_count [expr {int(round(double($height) / $pitch))}]
set first_row [on_row [expr {[$core yMin] + ($height - ($row_count - 1) * $pitch_y) / 2}]]
set rows {}
for {set index 0} {$index < $row_count} {incr index} {
  lappend rows [expr {$first_row + $index * $pitch_y}]
}

# cluster places
# A cluster covers about 4.3 um by three rows about its place. Its place may not bring it onto a macro or
# halo: a place whose cluster would touch one moves clear of it across the column, and a place on one
# moves along its column to the nearest free row. A moved place is dropped where it comes within three
# quarters of a pitch of another cluster of its column.
set half_width [expr {40 * $site_width}]
set half_height [expr {2 * $row_height}]

proc clear_of_keepouts {x y} {
  foreach box $::keepouts {
    lassign $box left bottom right top
    if {$y + $::half_height < $bottom || $y - $::half_height > $top} {
      continue
    }
    if {$x >= $left && $x <= $right} {
      return ""
    }
    if {$x < $left && $x + $::half_width > $left} {
      set x [expr {$left - $::half_width}]
    } elseif {$x > $right && $x - $::half_width < $right} {
      set x [expr {$right + $::half_width}]
    }
  }
  return $x
}

proc free_place {x y} {
  set place_x [clear_of_keepouts $x $y]
  if {$place_x ne "" && ![on_keepout $place_x $y]} {
    return [list $place_x $y]
  }
  return ""
}

set clusters {}
set column_index 0
foreach x $columns {
  set kept {}
  set moved {}
  set row_index 0
  foreach y $rows {
    set place [free_place $x $y]
    if {$place ne ""} {
      lappend kept [list $row_index {*}$place]
    } else {
      for {set step $row_height} {$step < $height} {incr step $row_height} {
        foreach candidate [list [expr {$y - $step}] [expr {$y + $step}]] {
          if {$candidate > [$core yMin] + $half_height && $candidate < [$core yMax] - $half_height} {
            set place [free_place $x $candidate]
            if {$place ne ""} {
              break
            }
          }
        }
        if {$place ne ""} {
          break
        }
      }
      if {$place ne ""} {
        lappend moved [list $row_index {*}$place]
      }
    }
    incr row_index
  }
  foreach entry $moved {
    lassign $entry row_index place_x place_y
    set near 0
    foreach other $kept {
      if {abs([lindex $other 2] - $place_y) < 3 * $pitch / 4} {
        set near 1
      }
    }
    if {!$near} {
      lappend kept $entry
    }
  }
  foreach entry [lsort -integer -index 0 $kept] {
    lassign $entry row_index place_x place_y
    lappend clusters [list "spare_x${column_index}_y${row_index}" $place_x $place_y $x]
  }
  incr column_index
}

# clock roots
# Each functional clock leaves the clock block through one root gate, whose input is not behind another
# gate. A spare flop hangs on the root gate's output like every functional flop, and the tree builder
# gives it a leaf of that tree.
set roots {}
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set above [[[$inst findITerm CLK] getNet] getFirstOutput]
  if {$above ne "NULL" && [string match ICG* [[[$above getInst] getMaster] getName]]} {
    continue
  }
  set output [$inst findITerm GCLK]
  foreach clock [get_property [sta::db_to_sta_pin $output] clocks] {
    set name [get_name $clock]
    if {$name in $::env(SPARE_CLOCKS)} {
      dict lappend roots $name [$output getNet]
    }
  }
}
foreach clock $::env(SPARE_CLOCKS) {
  if {![dict exists $roots $clock] || [llength [dict get $roots $clock]] != 1} {
    error "spare flops: no single root gate for $clock"
  }
}

# scan enable
set scan_enable [[$block findBTerm $::env(SCAN_ENABLE_PORT)] getNet]

# cluster cells
# Cells stand in three rows about the cluster's place and are legalized with the rest. Every gate input
# and each flop's functional input hangs on the cluster's low tie. The high tie is free for a fix. Gates
# and ties are held with dont_touch, the flops stay free for the tree builder.
proc spare_cell {name master x y} {
  set inst [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master] $name]
  if {$inst eq "NULL"} {
    error "spare cell $name of $master was not created"
  }
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return $inst
}

set flop_master $::env(SPARE_FLOP_CELL)
set counts {}
foreach cluster $clusters {
  lassign $cluster prefix x y grid_x
  set cells {}
  foreach {master count} $::env(SPARE_GATES) {
    for {set index 0} {$index < $count} {incr index} {
      lappend cells [list gate $master]
    }
  }
  foreach clock $::env(SPARE_CLOCKS) {
    lappend cells [list $clock $flop_master]
  }
  lappend cells [list low $::env(TIE_LOW_CELL)] [list high $::env(TIE_HIGH_CELL)]

  set low_net [odb::dbNet_create $block "${prefix}_low"]

  # places in the cluster
  # The flops stand one above the other in the cluster's three rows, on its column's grid point, since the
  # spare report holds every register within 20.0 um of a spare flop of its clock and the grid's pitch
  # leaves no room for an offset. A cluster moved across its column to clear a macro keeps its flops on
  # the grid point where they clear it themselves. The gates and ties fill the rows to the right of the
  # flops, then to the left.
  set flop_width [[[ord::get_db] findMaster $flop_master] getWidth]
  set flop_left [on_site [expr {$grid_x - $flop_width / 2}]]
  foreach box $keepouts {
    lassign $box left bottom right top
    if {$flop_left < $right && $flop_left + $flop_width > $left && $y - $row_height < $top
        && $y + 2 * $row_height > $bottom} {
      set flop_left [on_site [expr {$x - $flop_width / 2}]]
    }
  }
  set flop_right [expr {$flop_left + $flop_width}]
  set lines {}
  foreach line {0 1 2} {
    lappend lines [list $line $flop_right [expr {$x + $half_width}]]
  }
  foreach line {0 1 2} {
    lappend lines [list $line [expr {$x - $half_width}] $flop_left]
  }
  set line_index 0
  set cursor [lindex $lines 0 1]
  set flop_line 0
  set serial 0
  foreach cell $cells {
    lassign $cell role master
    set width [[[ord::get_db] findMaster $master] getWidth]
    if {$role in $::env(SPARE_CLOCKS)} {
      set place_x $flop_left
      set line $flop_line
      incr flop_line
    } else {
      while {$cursor + $width > [lindex $lines $line_index 2]} {
        incr line_index
        if {$line_index >= [llength $lines]} {
          error "spare cells: cluster $prefix does not fit its rows"
        }
        set cursor [lindex $lines $line_index 1]
      }
      set line [lindex $lines $line_index 0]
      set place_x $cursor
      set cursor [expr {$cursor + $width}]
    }
    set row_y [expr {$y + ($line - 1) * $row_height}]
    if {$role in $::env(SPARE_CLOCKS)} {
      set name "${prefix}_flop_$role"
    } else {
      set name [format "%s_%s_%d" $prefix [string tolower [lindex [split $master _] 0]] $serial]
    }
    set inst [spare_cell $name $master $place_x $row_y]
    incr serial
    dict incr counts $role

    switch -- $role {
      gate {
        foreach iterm [$inst getITerms] {
          if {[$iterm isInputSignal]} {
            $iterm connect $low_net
          }
        }
        $inst setDoNotTouch 1
      }
      low {
        [$inst findITerm L] connect $low_net
        $inst setDoNotTouch 1
      }
      high {
        $inst setDoNotTouch 1
      }
      default {
        [$inst findITerm D] connect $low_net
        [$inst findITerm SE] connect $scan_enable
        [$inst findITerm CLK] connect [dict get $roots $role]
        [$inst findITerm QN] connect [odb::dbNet_create $block "${name}_shift"]
      }
    }
  }
  $low_net setDoNotTouch 1
}
global_connect

puts [format "spare cells: %d clusters on %d columns and %d rows, pitch %.1f um" [llength $clusters] \
  [llength $columns] [llength $rows] [expr {double($pitch) / $dbu}]]
dict for {role count} $counts {
  puts "spare cells: $role $count"
}
