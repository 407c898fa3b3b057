set top $::env(DESIGN_TOP)
set handoff_dir $::env(HANDOFF_DIR)
set work_dir $::env(HANDOFF_WORK_DIR)
read_db $::env(BUILD_DIR)/$::env(LAYOUT_STAGE)/$top.odb
set block [ord::get_db_block]

# physical-only cells
# Fill, decap and tap cells are the spacer and well-tap classes of the LEF. The physical netlist keeps
# them with their supply pins, for the chip's LVS; the logical one leaves them out.
set physical_masters {}
set physical_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} {
    dict incr physical_masters [$master getName]
    incr physical_count
  }
}
puts "physical-only cells: $physical_count of [llength [$block getInsts]]"
dict for {name count} $physical_masters {
  puts [format "  %-28s %7d" $name $count]
}
write_verilog -include_pwr_gnd $handoff_dir/${top}_physical.v
write_verilog -remove_cells [dict keys $physical_masters] $handoff_dir/$top.v

# abstract
# The writer's obstructions are replaced whole below, so it only blocks each layer in use. VDD and VSS
# keep their M9 pins and get their M8 straps as pin shapes too, so that the top can strap to either layer.
set dbu [$block getDbUnitsPerMicron]
write_abstract_lef -bloat_occupied_layers $work_dir/$top.written.lef
set file [open $work_dir/$top.written.lef]
set lines [split [read $file] \n]
close $file

proc micron {value} {
  expr {double($value) / $::dbu}
}

# supply shapes on M8
# Straps first, then the via landings that stick out of them.
proc inside {rect outer} {
  lassign $rect x0 y0 x1 y1
  lassign $outer a0 b0 a1 b1
  expr {$x0 >= $a0 && $y0 >= $b0 && $x1 <= $a1 && $y1 <= $b1}
}
foreach name {VDD VSS} {
  set straps {}
  set landings {}
  foreach swire [[$block findNet $name] getSWires] {
    foreach box [$swire getWires] {
      set shapes [expr {[$box isVia] ? [$box getViaBoxes] : [list $box]}]
      foreach shape $shapes {
        set layer [$shape getTechLayer]
        if {$layer eq "NULL" || [$layer getName] ne "M8"} {
          continue
        }
        set rect [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        if {[$box isVia]} {
          lappend landings $rect
        } else {
          lappend straps $rect
        }
      }
    }
  }
  set straps [lsort -integer -index 1 [lsort -unique $straps]]
  set rects($name) $straps
  foreach rect [lsort -unique $landings] {
    set covered 0
    foreach strap $straps {
      if {[inside $rect $strap]} {
        set covered 1
        break
      }
    }
    if {!$covered} {
      lappend rects($name) $rect
    }
  }
  puts "$name shapes on M8: [llength $straps] straps, [expr {[llength $rects($name)] - [llength $straps]}] via landings outside them"
}

# obstructed layers
# Every routing layer up to the top signal layer of the block is blocked over the whole outline.
set tech [ord::get_db_tech]
set obstructed_layers {}
foreach layer [$tech getLayers] {
  if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] <= [$block getMaxRoutingLayer]} {
    lappend obstructed_layers [$layer getName]
    set cutouts([$layer getName]) {}
  }
}
set die [$block getDieArea]
set outline [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]
lassign $outline die_x0 die_y0 die_x1 die_y1

# pin cut-outs
# Each signal pin shape grows by its layer's minimum spacing and then stretches to the nearest die edge,
# so that a wire from outside the block lands on the pin clear of the obstruction.
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [$box getTechLayer]
      set name [$layer getName]
      if {$name ni $obstructed_layers} {
        continue
      }
      set spacing [$layer getSpacing]
      set x0 [expr {max([$box xMin] - $spacing, $die_x0)}]
      set y0 [expr {max([$box yMin] - $spacing, $die_y0)}]
      set x1 [expr {min([$box xMax] + $spacing, $die_x1)}]
      set y1 [expr {min([$box yMax] + $spacing, $die_y1)}]
      set edges [list west [expr {[$box xMin] - $die_x0}] east [expr {$die_x1 - [$box xMax]}] \
        south [expr {[$box yMin] - $die_y0}] north [expr {$die_y1 - [$box yMax]}]]
      set edge [lindex [lsort -integer -stride 2 -index 1 $edges] 0]
      switch $edge {
        west {set x0 $die_x0}
        east {set x1 $die_x1}
        south {set y0 $die_y0}
        north {set y1 $die_y1}
      }
      lappend cutouts($name) [list $x0 $y0 $x1 $y1]
      dict incr pin_edges($name) $edge
    }
  }
}

# Cover the outline less the cut-outs in horizontal bands between the cut-outs' edges, and join a band's
# rectangles to the ones below that span the same width.
proc cover {outline holes} {
  lassign $outline x0 y0 x1 y1
  set ys [list $y0 $y1]
  foreach hole $holes {
    lappend ys [lindex $hole 1] [lindex $hole 3]
  }
  set ys [lsort -integer -unique $ys]
  set rectangles {}
  set open {}
  foreach low [lrange $ys 0 end-1] high [lrange $ys 1 end] {
    set crossing {}
    foreach hole $holes {
      if {[lindex $hole 1] < $high && [lindex $hole 3] > $low} {
        lappend crossing $hole
      }
    }
    set spans {}
    set left $x0
    foreach hole [lsort -integer -index 0 $crossing] {
      lassign $hole hole_x0 - hole_x1
      if {$hole_x0 > $left} {
        lappend spans [list $left $hole_x0]
      }
      set left [expr {max($left, $hole_x1)}]
    }
    if {$left < $x1} {
      lappend spans [list $left $x1]
    }
    set still_open {}
    foreach span $spans {
      dict set still_open $span [expr {[dict exists $open $span] ? [dict get $open $span] : $low}]
    }
    dict for {span bottom} $open {
      if {![dict exists $still_open $span]} {
        lappend rectangles [list [lindex $span 0] $bottom [lindex $span 1] $low]
      }
    }
    set open $still_open
  }
  dict for {span bottom} $open {
    lappend rectangles [list [lindex $span 0] $bottom [lindex $span 1] $y1]
  }
  return $rectangles
}

# layer obstructions
# The router takes a whole-layer obstruction for wide metal and keeps the wide spacing of the layer's
# table from it, which a cut-out of minimum spacing does not clear. On the layers that hold pins, the
# obstruction therefore carries the layer's minimum width as its design-rule width.
set outline_area [expr {double($die_x1 - $die_x0) * ($die_y1 - $die_y0)}]
set obstruction [list {  OBS}]
foreach name $obstructed_layers {
  set rectangles [cover $outline $cutouts($name)]
  if {[llength $cutouts($name)] > 0} {
    lappend obstruction "    LAYER $name DESIGNRULEWIDTH [micron [[$tech findLayer $name] getWidth]] ;"
  } else {
    lappend obstruction "    LAYER $name ;"
  }
  set area 0.0
  foreach rect $rectangles {
    lappend obstruction "     RECT  [join [lmap value $rect {micron $value}]] ;"
    lassign $rect x0 y0 x1 y1
    set area [expr {$area + double($x1 - $x0) * ($y1 - $y0)}]
  }
  set edges [expr {[info exists pin_edges($name)] ? " ([join $pin_edges($name) { }])" : ""}]
  puts [format "obstruction %s: %d rectangles, %.4f of %.4f um2, %d pin cut-outs%s" $name [llength $rectangles] \
    [expr {$area / $dbu / $dbu}] [expr {$outline_area / $dbu / $dbu}] [llength $cutouts($name)] $edges]
}
lappend obstruction {  END}

# obstructions and supply pins
set output {}
set pin ""
set in_obs 0
foreach line $lines {
  if {[regexp {^  PIN (VDD|VSS)$} $line -> name]} {
    set pin $name
  } elseif {$pin ne "" && [regexp {^    END$} $line]} {
    lappend output "      LAYER M8 ;"
    foreach rect $rects($pin) {
      lappend output "        RECT  [join [lmap value $rect {micron $value}]] ;"
    }
    set pin ""
  } elseif {[regexp {^  OBS$} $line]} {
    set in_obs 1
  } elseif {$in_obs && [regexp {^  END$} $line]} {
    set in_obs 0
    continue
  } elseif {$line eq "END $top"} {
    lappend output {*}$obstruction
  }
  if {!$in_obs} {
    lappend output $line
  }
}
set file [open $handoff_dir/$top.lef w]
puts $file [join $output \n]
close $file
