# spare cells
# Clusters of spare cells stand on a grid over the standard-cell area, so that a later metal-only fix
# finds gates and a flop of each functional clock near any register. They are laid in after global
# placement and before the chains are stitched, so that each spare flop joins a chain of its own tree.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set pitch [expr {round($::env(SPARE_PITCH) * $dbu)}]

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
  set first [expr {$left + (($right - $left) - ($count - 1) * $pitch) / 2}]
  for {set index 0} {$index < $count} {incr index} {
    lappend columns [expr {$first + $index * $pitch}]
  }
}
foreach span $crossing {
  lassign $span left right
  lappend columns [expr {($left + $right) / 2}]
}
set columns [lsort -integer -unique $columns]

# rows
set height [expr {[$core yMax] - [$core yMin]}]
set row_count [expr {int(round(double($height) / $pitch))}]
set first_row [expr {[$core yMin] + ($height - ($row_count - 1) * $pitch) / 2}]
set rows {}
for {set index 0} {$index < $row_count} {incr index} {
  lappend rows [expr {$first_row + $index * $pitch}]
}

# cluster places
# A cluster covers about 4.3 um by three rows about its place. Its place may not bring it onto a macro or
# halo: a place whose cluster would touch one moves clear of it across the column, and a place on one
# moves along its column to the nearest free row. A moved place is dropped where it comes within three
# quarters of a pitch of another cluster of its column.
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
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
    lappend clusters [list "spare_x${column_index}_y${row_index}" $place_x $place_y]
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
  lassign $cluster prefix x y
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
  set line 0
  set cursor [expr {$x - $half_width}]
  set line_start $cursor
  set serial 0
  foreach cell $cells {
    lassign $cell role master
    set width [[[ord::get_db] findMaster $master] getWidth]
    if {$cursor + $width > $line_start + 2 * $half_width} {
      incr line
      set cursor $line_start
    }
    set row_y [expr {$y + ($line - 1) * $row_height}]
    if {$role in $::env(SPARE_CLOCKS)} {
      set name "${prefix}_flop_$role"
    } else {
      set name [format "%s_%s_%d" $prefix [string tolower [lindex [split $master _] 0]] $serial]
    }
    set inst [spare_cell $name $master $cursor $row_y]
    set cursor [expr {$cursor + $width}]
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
