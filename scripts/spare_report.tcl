set mode $::env(REPORT_MODE)
set corner $::env(REPORT_CORNER)
set top $::env(DESIGN_TOP)
set folder $::env(BUILD_DIR)/$::env(LAYOUT_STAGE)
set root [file dirname [file dirname [file normalize [info script]]]]
set report_dir $folder
if {[info exists ::env(SPARE_REPORT_DIR)]} {
  set report_dir $::env(SPARE_REPORT_DIR)
}

# distance limit
# Read the limit before the layout, so that a bad value stops the session before it writes a report.
set distance_limit 20.0
if {[info exists ::env(SPARE_DISTANCE)] && $::env(SPARE_DISTANCE) ne ""} {
  set distance_limit [string trim $::env(SPARE_DISTANCE)]
}
if {![string is double -strict $distance_limit] || $distance_limit <= 0} {
  error "SPARE_DISTANCE is $distance_limit, not a distance in um"
}

# one corner, one mode
# Parasitics are left out: the clocks that reach a pin and the places of the cells need none.
set library_folder [file dirname [lindex $::env(LIB_FILES) 0]]
set libraries $::env(LIB_FILES)
if {"$library_folder/asap7sc7p5t_INVBUF_SLVT_SS_nldm_220122.lib.gz" ni $libraries} {
  lappend libraries $library_folder/asap7sc7p5t_INVBUF_SLVT_SS_nldm_220122.lib.gz
}
foreach lib $libraries {
  read_liberty [string map [list _SS_ _${corner}_] $lib]
}
read_db $folder/$top.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# moved clock pin
# SPARE_FAULT names a spare flop and another clock. The session hangs that flop's clock pin on the net of the
# same cluster's flop of the other clock, a leaf of the other tree, and never writes the database. It serves
# to show the report failing.
if {[info exists ::env(SPARE_FAULT)] && $::env(SPARE_FAULT) ne ""} {
  lassign $::env(SPARE_FAULT) fault_flop fault_clock
  if {![regexp {^(spare_x\d+_y\d+)_flop_} $fault_flop -> fault_prefix]} {
    error "SPARE_FAULT names $fault_flop, which is not a spare flop"
  }
  set victim [$block findInst $fault_flop]
  set donor [$block findInst ${fault_prefix}_flop_$fault_clock]
  if {$victim eq "NULL" || $donor eq "NULL"} {
    error "SPARE_FAULT: no flop $fault_flop or ${fault_prefix}_flop_$fault_clock"
  }
  set leaf [[$donor findITerm CLK] getNet]
  set victim_pin [$victim findITerm CLK]
  $victim_pin disconnect
  $victim_pin connect $leaf
  puts "spare fault: clock pin of $fault_flop moved to [$leaf getName] of the $fault_clock tree"
}

# rewired spare pin
# SPARE_REWIRE names a spare cell and one of its inputs. The session moves that pin off the low tie onto a
# net of its own, as a fix would, and never writes the database. With the pin's cell left out of the list
# of spares used, the report must fail.
if {[info exists ::env(SPARE_REWIRE)] && $::env(SPARE_REWIRE) ne ""} {
  lassign $::env(SPARE_REWIRE) rewire_cell rewire_pin
  set rewired [$block findInst $rewire_cell]
  if {$rewired eq "NULL" || [$rewired findITerm $rewire_pin] eq "NULL"} {
    error "SPARE_REWIRE: no pin $rewire_cell/$rewire_pin"
  }
  set iterm [$rewired findITerm $rewire_pin]
  set tie [$iterm getNet]
  set held [$rewired isDoNotTouch]
  $rewired setDoNotTouch 0
  $tie setDoNotTouch 0
  $iterm disconnect
  $iterm connect [odb::dbNet_create $block spare_rewire_probe]
  $rewired setDoNotTouch $held
  $tie setDoNotTouch 1
  puts "spare rewire: $rewire_cell/$rewire_pin moved off its low tie"
}

# spares used
# A metal-only fix writes the list of the spare cells that it wired. Those are judged as used cells, and
# every other spare as before.
set used {}
if {[info exists ::env(SPARE_USED_LIST)] && $::env(SPARE_USED_LIST) ne ""} {
  set file [open $::env(SPARE_USED_LIST)]
  if {[gets $file] ne "cell\tmaster\tuse"} {
    error "$::env(SPARE_USED_LIST) does not begin with the list's heading"
  }
  while {[gets $file line] >= 0} {
    lassign [split $line \t] cell master use
    if {[$block findInst $cell] eq "NULL"} {
      error "$::env(SPARE_USED_LIST) names $cell, which the layout lacks"
    }
    dict set used $cell [list $master $use]
  }
  close $file
}

set ::clock_tree_built 1
read_sdc $root/constraints/dme_$mode.sdc

set report [open $report_dir/spare_report.txt w]
set failures {}
proc line {text} {
  puts $::report $text
  puts $text
}
proc fail {text} {
  lappend ::failures $text
  line "  FAIL $text"
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc um {value} {
  return [expr {double($value) / $::dbu}]
}

proc clock_pin {name} {
  foreach pin [get_pins -of_objects [get_cells $name]] {
    if {[get_property $pin is_register_clock]} {
      return $pin
    }
  }
  return ""
}

line "spare cells of $top, layout $::env(LAYOUT_STAGE), mode $mode, corner $corner"

# spare cells by cluster
set clocks $::env(SPARE_CLOCKS)
set clusters {}
set placed 0
set placed_area 0.0
set spare_area 0.0
set by_cell {}
set area_of {}
set by_clock {}
set clock_area {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ni {CORE CORE_TIEHIGH CORE_TIELOW}} {
    continue
  }
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  incr placed
  set placed_area [expr {$placed_area + $area}]
  if {![regexp {^(spare_x\d+_y\d+)_(.+)$} [$inst getName] -> prefix rest]} {
    continue
  }
  set cell [$master getName]
  dict incr by_cell $cell
  dict set area_of $cell $area
  set spare_area [expr {$spare_area + $area}]
  if {[regexp {^flop_(.+)$} $rest -> clock]} {
    set role flop
    dict incr by_clock $clock
    dict set clock_area $clock [expr {([dict exists $clock_area $clock] ? [dict get $clock_area $clock] : 0.0) + $area}]
  } elseif {$cell eq $::env(TIE_LOW_CELL)} {
    set role low
  } elseif {$cell eq $::env(TIE_HIGH_CELL)} {
    set role high
  } else {
    set role gate
    set clock ""
  }
  dict lappend clusters $prefix [list $inst $role $clock]
}
set spare_count [tcl::mathop::+ 0 {*}[dict values $by_cell]]
if {![dict size $clusters]} {
  fail "no spare cell in the layout"
}

line ""
line [format "clusters %d, spare cells %d, %.1f um2" [dict size $clusters] $spare_count $spare_area]
line [format "placed cells %d, %.1f um2 (fill and taps left out)" $placed $placed_area]
line [format "spare share %.2f%% of placed cells, %.2f%% of their area" [expr {100.0 * $spare_count / max($placed, 1)}] \
  [expr {100.0 * $spare_area / max($placed_area, 1e-9)}]]

# by function
line ""
line [format "%-24s %6s %10s" "spare cell" "count" "area (um2)"]
foreach cell [lsort [dict keys $by_cell]] {
  set count [dict get $by_cell $cell]
  line [format "%-24s %6d %10.1f" $cell $count [expr {$count * [dict get $area_of $cell]}]]
}

# by clock, as named
line ""
line [format "%-24s %6s %10s" "spare flop clock" "count" "area (um2)"]
foreach clock [concat $clocks [lmap clock [dict keys $by_clock] {expr {$clock in $clocks ? [continue] : $clock}}]] {
  set count [expr {[dict exists $by_clock $clock] ? [dict get $by_clock $clock] : 0}]
  set area [expr {[dict exists $clock_area $clock] ? [dict get $clock_area $clock] : 0.0}]
  line [format "%-24s %6d %10.1f" $clock $count $area]
}

# cluster contents
# A cluster holds the gates of SPARE_GATES, one flop of each clock and both ties. Gates and ties keep
# dont_touch, and every gate input and flop data pin hangs on the cluster's low tie net.
set wanted {}
foreach {cell count} $::env(SPARE_GATES) {
  dict set wanted $cell $count
}
line ""
line "cluster contents"
set short_clusters 0
set loose_pins 0
set used_in {}
set touchable 0
set resized {}
dict for {prefix members} $clusters {
  set gates {}
  set flops {}
  set ties {}
  set low_net [$block findNet ${prefix}_low]
  foreach member $members {
    lassign $member inst role clock
    set cell [[$inst getMaster] getName]
    switch -- $role {
      gate {
        dict incr gates $cell
      }
      flop {
        dict lappend flops $clock $inst
        if {$cell ne $::env(SPARE_FLOP_CELL)} {
          lappend resized "[$inst getName] $cell"
        }
      }
      default {
        dict incr ties $role
      }
    }
    if {$role ne "flop" && ![$inst isDoNotTouch]} {
      incr touchable
      fail "[$inst getName] has lost dont_touch"
    }
    set rewired 0
    foreach iterm [$inst getITerms] {
      set pin [[$iterm getMTerm] getName]
      set tied [expr {$low_net ne "NULL" && [$iterm getNet] eq $low_net}]
      if {($role eq "gate" && [$iterm isInputSignal] || $role eq "flop" && $pin eq "D" || $role eq "low" && $pin eq "L") \
        && !$tied} {
        incr rewired
        if {![dict exists $used [$inst getName]]} {
          incr loose_pins
          fail "[$inst getName]/$pin is not on ${prefix}_low, and the cell is not in the list of spares used"
        }
      }
    }
    if {$role eq "high" && [[$inst findITerm H] getNet] ne "NULL"} {
      incr rewired
      if {![dict exists $used [$inst getName]]} {
        incr loose_pins
        fail "[$inst getName]/H drives a net, and the cell is not in the list of spares used"
      }
    }
    if {[dict exists $used [$inst getName]]} {
      if {!$rewired} {
        fail "[$inst getName] is in the list of spares used, but no pin of it was wired"
      }
      dict lappend used_in $prefix [$inst getName]
    }
  }
  set missing {}
  dict for {cell count} $wanted {
    set found [expr {[dict exists $gates $cell] ? [dict get $gates $cell] : 0}]
    if {$found != $count} {
      lappend missing "$found of $count $cell"
    }
  }
  foreach clock $clocks {
    set found [expr {[dict exists $flops $clock] ? [llength [dict get $flops $clock]] : 0}]
    if {$found != 1} {
      lappend missing "$found flops of $clock"
    }
  }
  foreach role {low high} {
    if {![dict exists $ties $role] || [dict get $ties $role] != 1} {
      lappend missing "no single $role tie"
    }
  }
  if {[llength $missing]} {
    incr short_clusters
    fail "cluster $prefix holds [join $missing {, }]"
  }
}
line [format "clusters short of the mix %d, gates and ties without dont_touch %d, unlisted pins off the low tie %d" \
  $short_clusters $touchable $loose_pins]

# used and remaining spares
line ""
line "spares used, as the fix listed them"
line [format "%-32s %-22s %s" "cell" "master" "use"]
foreach cell [dict keys $used] {
  line [format "  %-30s %-22s %s" $cell {*}[dict get $used $cell]]
}
line "spares used [dict size $used] in [dict size $used_in] clusters"
line ""
line [format "%-24s %6s %6s %9s" "spare kind" "count" "used" "remaining"]
set used_kinds {}
foreach cell [dict keys $used] {
  set inst [$block findInst $cell]
  set kind [[$inst getMaster] getName]
  if {[regexp {_flop_(.+)$} $cell -> clock]} {
    set kind "flop $clock"
  }
  dict incr used_kinds $kind
}
set kinds {}
dict for {prefix members} $clusters {
  foreach member $members {
    lassign $member inst role clock
    dict incr kinds [expr {$role eq "flop" ? "flop $clock" : [[$inst getMaster] getName]}]
  }
}
foreach kind [lsort [dict keys $kinds]] {
  set count [dict get $kinds $kind]
  set taken [expr {[dict exists $used_kinds $kind] ? [dict get $used_kinds $kind] : 0}]
  line [format "%-24s %6d %6d %9d" $kind $count $taken [expr {$count - $taken}]]
}
line [format "spare flops of another size than %s %d %s" $::env(SPARE_FLOP_CELL) [llength $resized] \
  [expr {[llength $resized] ? "([join $resized {, }])" : ""}]]

# cluster places
# A cluster's spread is the farthest of its cells from the cluster's centre. Its offset is the distance of
# that centre from the median of its column across and from the median of its row down.
set centres {}
set spreads {}
dict for {prefix members} $clusters {
  set points [lmap member $members {centre [lindex $member 0]}]
  set x [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / [llength $points]}]
  set y [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / [llength $points]}]
  dict set centres $prefix [list $x $y]
  set spread [tcl::mathfunc::max {*}[lmap point $points {expr {abs([lindex $point 0] - $x) + abs([lindex $point 1] - $y)}}]]
  lappend spreads [list $prefix [um $spread]]
}
proc median {values} {
  set values [lsort -real $values]
  return [lindex $values [expr {[llength $values] / 2}]]
}
set lines {}
dict for {prefix point} $centres {
  regexp {_x(\d+)_y(\d+)$} $prefix -> column row
  dict lappend lines x$column [lindex $point 0]
  dict lappend lines y$row [lindex $point 1]
}
set offsets {}
dict for {prefix point} $centres {
  regexp {_x(\d+)_y(\d+)$} $prefix -> column row
  lappend offsets [list $prefix [um [expr {abs([lindex $point 0] - [median [dict get $lines x$column]])}]] \
    [um [expr {abs([lindex $point 1] - [median [dict get $lines y$row]])}]]]
}
if {[llength $spreads]} {
  set spreads [lsort -real -index 1 $spreads]
  line ""
  line "cluster places, Manhattan distances between cell centres"
  line [format "spread of a cluster's cells from its centre: median %.1f um, largest %.1f um (%s)" \
    [lindex $spreads [expr {[llength $spreads] / 2}] 1] [lindex $spreads end 1] [lindex $spreads end 0]]
  set across [lindex [lsort -real -index 1 $offsets] end]
  set down [lindex [lsort -real -index 2 $offsets] end]
  line [format "centre off its column's median x: largest %.1f um (%s)" [lindex $across 1] [lindex $across 0]]
  line [format "centre off its row's median y: largest %.1f um (%s)" [lindex $down 2] [lindex $down 0]]
}

# spare flops as the timer sees them
line ""
line "spare flops, clock of the clock pin in mode $mode"
line [format "%-32s %-22s %-10s %s" "flop" "cell" "clock" "verdict"]
set spots {}
set flop_counts {}
dict for {prefix members} $clusters {
  foreach member $members {
    lassign $member inst role clock
    if {$role ne "flop"} {
      continue
    }
    set name [$inst getName]
    set pin [clock_pin $name]
    set seen [expr {$pin eq "" ? {} : [lsort [lmap c [get_property $pin clocks] {get_name $c}]]}]
    set text [expr {[llength $seen] ? [join $seen ,] : "none"}]
    if {$seen eq [list $clock]} {
      line [format "%-32s %-22s %-10s %s" $name [[$inst getMaster] getName] $text \
        [expr {[dict exists $used $name] ? "ok, used" : "ok"}]]
      dict incr flop_counts $clock
      if {![dict exists $used $name]} {
        dict lappend spots $clock [centre $inst]
      }
    } else {
      line [format "%-32s %-22s %-10s %s" $name [[$inst getMaster] getName] $text wrong]
      fail "$name is clocked by $text, not $clock"
    }
  }
}
line "spare flops on the clock of their name: [join [lmap clock $clocks {format "%s %d" $clock \
  [expr {[dict exists $flop_counts $clock] ? [dict get $flop_counts $clock] : 0}]}] {, }]"

# registers by unit and clock
# A register is a flop whose clock pin the timer reaches, memories and spare flops left out. A unit is the
# top-level instance that begins the register's name.
set farthest {}
proc nearest {x y points} {
  set best ""
  foreach point $points {
    set distance [expr {abs($x - [lindex $point 0]) + abs($y - [lindex $point 1])}]
    if {$best eq "" || $distance < $best} {
      set best $distance
    }
  }
  return $best
}
set judged 0
set unjudged {}
set far {}
foreach pin [all_registers -clock_pins] {
  set cell [get_property $pin instance]
  set name [get_full_name $cell]
  set inst [sta::sta_to_db_inst $cell]
  if {[[$inst getMaster] isBlock] || [string match spare_* $name]} {
    continue
  }
  set unit [lindex [split $name .] 0]
  if {![string match u_* $unit] || $unit eq $name} {
    set unit "top level"
  }
  lassign [centre $inst] x y
  set own [lmap c [get_property $pin clocks] {expr {[get_name $c] in $clocks ? [get_name $c] : [continue]}}]
  if {![llength $own]} {
    lappend unjudged $name
  }
  foreach clock $own {
    if {![dict exists $spots $clock]} {
      continue
    }
    set distance [nearest $x $y [dict get $spots $clock]]
    incr judged
    if {[um $distance] > $distance_limit} {
      lappend far [list [um $distance] $name $clock]
    }
    foreach key [list [list $unit $clock] [list "whole block" $clock]] {
      dict incr counts $key
      if {![dict exists $farthest $key] || $distance > [lindex [dict get $farthest $key] 0]} {
        dict set farthest $key [list $distance $name]
      }
    }
  }
}
line ""
line "registers farthest from an unused spare flop of their clock, Manhattan distance between cell centres"
line [format "%-16s %-9s %9s %10s  %s" unit clock registers "far (um)" register]
set keys [lsort -command {apply {{a b} {
  set order [string compare [lindex $a 0] [lindex $b 0]]
  expr {$order ? $order : [lsearch $::clocks [lindex $a 1]] - [lsearch $::clocks [lindex $b 1]]}
}}} [dict keys $farthest]]
foreach key $keys {
  if {[lindex $key 0] eq "whole block"} {
    continue
  }
  lassign [dict get $farthest $key] distance name
  line [format "%-16s %-9s %9d %10.1f  %s" {*}$key [dict get $counts $key] [um $distance] $name]
}
foreach clock $clocks {
  set key [list "whole block" $clock]
  if {![dict exists $farthest $key]} {
    fail "no register of $clock has a spare flop of its clock"
    continue
  }
  lassign [dict get $farthest $key] distance name
  line [format "%-16s %-9s %9d %10.1f  %s" {*}$key [dict get $counts $key] [um $distance] $name]
}

# registers over the limit
# Every register lies within SPARE_DISTANCE of an unused spare flop of its own clock. Beyond ten registers
# over the limit, one line gives their count and the worst five.
line ""
line [format "registers over %s um from an unused spare flop of their clock: %d of %d" $distance_limit \
  [llength $far] $judged]
set far [lsort -real -decreasing -index 0 $far]
if {[llength $far] > 10} {
  set worst [lmap entry [lrange $far 0 4] {format "%s (%s) %.2f um" {*}[lrange $entry 1 2] [lindex $entry 0]}]
  fail [format "%d registers are over the limit of %s um from an unused spare flop of their clock, worst %s" \
    [llength $far] $distance_limit [join $worst {, }]]
} else {
  foreach entry $far {
    lassign $entry distance name clock
    fail [format "%s (%s) is %.2f um from an unused spare flop of its clock, over the limit of %s um" \
      $name $clock $distance $distance_limit]
  }
}
if {[llength $unjudged]} {
  fail [format "%d registers have no clock of a spare flop, first %s" [llength $unjudged] [lindex $unjudged 0]]
}

close $report
puts "spare report: [dict size $clusters] clusters, $spare_count cells, [llength $failures] failures"
if {[llength $failures]} {
  exit 1
}
