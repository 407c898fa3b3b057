source [file join [file dirname [info script]] .. flow setup.tcl]
read_db $::env(BUILD_DIR)/patch_insert/$top.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# start places
set start {}
set added {}
foreach inst [$block getInsts] {
  if {[$inst isPlaced]} {
    dict set start [$inst getName] [$inst getLocation]
  } else {
    lappend added $inst
  }
}
puts "patch: [llength $added] cells to place among [dict size $start]"

# targets
# A new cell goes to the middle of the cells and ports that it connects to. Cells that only meet other new
# cells take their places from those, so the pass is repeated until every cell has a target.
proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

set target {}
for {set pass 0} {$pass < 8 && [dict size $target] < [llength $added]} {incr pass} {
  foreach inst $added {
    set sum_x 0
    set sum_y 0
    set count 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] eq "CLOCK"} {
        continue
      }

      # Shift pins are joined to the chains later, so the scan_en port does not draw the flop to it.
      if {[[$iterm getMTerm] getName] in {SE SI}} {
        continue
      }
      foreach other [$net getITerms] {
        set neighbour [$other getInst]
        if {$neighbour eq $inst} {
          continue
        }
        if {[$neighbour isPlaced]} {
          lassign [centre $neighbour] x y
        } elseif {[dict exists $target [$neighbour getName]]} {
          lassign [dict get $target [$neighbour getName]] x y
        } else {
          continue
        }
        incr sum_x $x
        incr sum_y $y
        incr count
      }
      foreach bterm [$net getBTerms] {
        set box [$bterm getBBox]
        incr sum_x [expr {([$box xMin] + [$box xMax]) / 2}]
        incr sum_y [expr {([$box yMin] + [$box yMax]) / 2}]
        incr count
      }
    }
    if {$count > 0} {
      dict set target [$inst getName] [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
    }
  }
}
if {[dict size $target] < [llength $added]} {
  error "[expr {[llength $added] - [dict size $target]}] new cells have no placed neighbour"
}

# fill
# The fill is taken out and laid again by the final stage. Fill cells are named by their row and site, so
# the fill of every gap that no new cell enters comes back as it was.
set fill_count 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
    incr fill_count
  }
}
remove_fillers
puts "patch: $fill_count fill cells removed"

# legalization
# Every start cell is locked, so only the new cells move to free sites.
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
foreach inst $added {
  lassign [dict get $target [$inst getName]] x y
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# start cells in place
set moved 0
set distance 0
dict for {name place} $start {
  set inst [$block findInst $name]
  if {$inst ne "NULL" && [$inst getLocation] ne $place} {
    incr moved
  }
}
foreach inst $added {
  lassign [dict get $target [$inst getName]] x y
  lassign [$inst getLocation] placed_x placed_y
  set distance [expr {max($distance, abs($placed_x - $x) + abs($placed_y - $y))}]
}
puts "patch: $moved start cells moved, new cells at most [format %.2f [expr {double($distance) / $dbu}]] um from their targets"
if {$moved > 0} {
  error "$moved start cells moved"
}

# The later stages hold these cells of release 1.1 in size and place.
set file [open $::env(BUILD_DIR)/patch_place/start_cells.txt w]
foreach inst [$block getInsts] {
  if {[dict exists $start [$inst getName]]} {
    puts $file [$inst getName]
  }
}
close $file

write_stage patch_place
