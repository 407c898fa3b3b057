# macro legality
# Every macro is placed and fixed, inside the core, on the manufacturing grid, in its planned orientation,
# and clear of every other macro.
set block [ord::get_db_block]
set grid [[ord::get_db_tech] getManufacturingGrid]
set core [$block getCoreArea]
set faults {}
set boxes {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend faults "$name is not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend faults "$name lies outside the core"
  }
  lassign [$inst getOrigin] x y
  if {$x % $grid != 0 || $y % $grid != 0} {
    lappend faults "$name is off the manufacturing grid"
  }
  foreach {pattern orientation} $::env(MACRO_ORIENTATION) {
    if {[string match $pattern $name]} {
      if {[$inst getOrient] ne $orientation} {
        lappend faults "$name is [$inst getOrient], planned $orientation"
      }
      break
    }
  }
  foreach {other other_box} $boxes {
    if {[$box xMin] < [lindex $other_box 2] && [lindex $other_box 0] < [$box xMax]
        && [$box yMin] < [lindex $other_box 3] && [lindex $other_box 1] < [$box yMax]} {
      lappend faults "$name overlaps $other"
    }
  }
  lappend boxes $name [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
puts "macros checked: [expr {[llength $boxes] / 2}], faults: [llength $faults]"
foreach fault $faults {
  puts "  $fault"
}
if {[llength $faults] > 0} {
  error "illegal macro placement"
}
