source [file join [file dirname [info script]] setup.tcl]

foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
read_verilog $::env(NETLIST)
link_design $top
read_constraints
set_dont_use $::env(DONT_USE_CELLS)
allow_slvt 0

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# synthesized area
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
}

# site and row pitch
foreach lib [[ord::get_db] getLibs] {
  set site [$lib findSite $::env(PLACE_SITE)]
  if {$site ne "NULL"} {
    break
  }
}
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]

# macro sizes
set bank_master [[ord::get_db] findMaster fakeregfile_128x64]
set bank_width [expr {double([$bank_master getWidth]) / $dbu}]
set bank_height [expr {double([$bank_master getHeight]) / $dbu}]
set histogram_master [[ord::get_db] findMaster fakeram7_256x32]
set histogram_width [expr {double([$histogram_master getWidth]) / $dbu}]
set histogram_height [expr {double([$histogram_master getHeight]) / $dbu}]
lassign $::env(MACRO_PLACE_HALO) halo_x halo_y

# outline
# The core holds the synthesized cells and macros at the starting utilization. Its height is at least the
# bank columns over the histogram band, with rows between them.
set core_area [expr {$cell_area * 100.0 / $::env(CORE_UTILIZATION)}]
set stack_height [expr {4 * $bank_height + $histogram_height + 4 * $halo_y + 5.0}]
set height [expr {max(sqrt($core_area * $::env(CORE_ASPECT)), $stack_height)}]
set rows [expr {int(ceil($height / $row_height))}]
set height [expr {$rows * $row_height}]
set sites [expr {int(round($core_area / $height / $site_width))}]

# Once the outline is frozen, the settings give rows and sites and the synthesized area no longer moves it.
if {$::env(CORE_ROWS) ne "" && $::env(CORE_SITES) ne ""} {
  set rows $::env(CORE_ROWS)
  set sites $::env(CORE_SITES)
  set height [expr {$rows * $row_height}]
}
set width [expr {$sites * $site_width}]
set aspect [expr {max($width, $height) / min($width, $height)}]
puts [format "outline: %d rows of %d sites, core %.3f x %.3f um, aspect %.3f, cells and macros %.0f um2" \
  $rows $sites $width $height $aspect $cell_area]
if {$aspect > $::env(CORE_ASPECT_MAX)} {
  error [format "core aspect %.3f is over %s" $aspect $::env(CORE_ASPECT_MAX)]
}

set margin $::env(CORE_MARGIN)
set core_left $margin
set core_bottom $margin
set core_right [expr {$margin + $width}]
set core_top [expr {$margin + $height}]
initialize_floorplan -site $::env(PLACE_SITE) \
  -die_area [list 0 0 [expr {$core_right + $margin}] [expr {$core_top + $margin}]] \
  -core_area [list $core_left $core_bottom $core_right $core_top]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

# Put macro corners on the M4 track pitch in y, so that every mirrored or plain copy has its pins on M4
# tracks. The columns start from the site grid in x.
proc snap {value pitch} {
  return [expr {floor($value / $pitch + 1e-6) * $pitch}]
}
set track_pitch 0.048

proc macros_of {unit master} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master && [string match "${unit}.*" [$inst getName]]} {
      lappend found [$inst getName]
    }
  }
  return [lsort -dictionary $found]
}

proc orientation_of {name} {
  foreach {pattern orientation} $::env(MACRO_ORIENTATION) {
    if {[string match $pattern $name]} {
      return $orientation
    }
  }
  error "no orientation is set for macro $name"
}

# memory pins on M5 tracks
# The router reaches each 24 nm memory pin on M4 through a via from M5. Where the nearest M5 track lay
# inside the pin, that via's M4 landing came too close to the memory's own M4 supply bars, 48 nm in from
# the edge, and the pin faces had 4,100 spacing faults. Each memory therefore moves away from its pin
# face by less than one track pitch, until the outer edge of its pins lies on an M5 track. A keep-out
# beyond the halo leaves the face to the pin wiring. It is soft, because it covers the row end caps and
# must still take the hold buffers of the memory inputs.
set m5_grid [$block findTrackGrid [[ord::get_db_tech] findLayer M5]]
set m5_origin [lindex [$m5_grid getGridX] 0]
set m5_pitch [expr {[lindex [$m5_grid getGridX] 1] - $m5_origin}]

proc pin_face {inst} {
  set box [$inst getBBox]
  set west [$box xMax]
  set east [$box xMin]
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ne "SIGNAL"} {
      continue
    }
    set pin [$iterm getBBox]
    set west [expr {min($west, [$pin xMin])}]
    set east [expr {max($east, [$pin xMax])}]
  }
  if {$west == [$box xMin]} {
    return [list west $west]
  }
  return [list east $east]
}

proc place_fixed {name x y} {
  place_macro -macro_name $name -location [list $x $y] -orientation [orientation_of $name] -exact
  set inst [[ord::get_db_block] findInst $name]
  lassign [pin_face $inst] face edge
  set offset [expr {($edge - $::m5_origin) % $::m5_pitch}]
  if {$face eq "west"} {
    set shift [expr {$offset == 0 ? 0 : $::m5_pitch - $offset}]
  } else {
    set shift [expr {-$offset}]
  }
  lassign [$inst getLocation] x_dbu y_dbu
  $inst setPlacementStatus PLACED
  $inst setLocation [expr {$x_dbu + $shift}] $y_dbu
  $inst setPlacementStatus FIRM

  set box [$inst getBBox]
  set keepout [expr {round($::env(MACRO_PIN_KEEPOUT) * $::dbu)}]
  if {$face eq "west"} {
    set keepout_box [list [expr {[$box xMin] - $keepout}] [$box yMin] [$box xMin] [$box yMax]]
  } else {
    set keepout_box [list [$box xMax] [$box yMin] [expr {[$box xMax] + $keepout}] [$box yMax]]
  }
  [odb::dbBlockage_create [ord::get_db_block] {*}$keepout_box] setSoft
  puts [format "memory %-40s %-2s pins face %-4s x %9.3f um, %.3f modulo %.3f" $name [$inst getOrient] $face \
    [expr {double([$box xMin]) / $::dbu}] [expr {double([$box xMin] % $::m5_pitch) / $::dbu}] \
    [expr {double($::m5_pitch) / $::dbu}]]
}

# sample buffer columns
# Banks 2c and 2c+1 of carrier c face each other across the bank-select channel, carrier 0 at the top.
set column_a [snap [expr {$core_left + $::env(INGRESS_WIDTH)}] $site_width]
set column_b [snap [expr {$column_a + $bank_width + $::env(BANK_SELECT_WIDTH)}] $site_width]
set column_top [snap [expr {$core_top - $bank_height}] $track_pitch]
set index 0
foreach name [macros_of u_sample_buffer fakeregfile_128x64] {
  set y [expr {$column_top - ($index / 2) * $bank_height}]
  place_fixed $name [expr {$index % 2 ? $column_b : $column_a}] $y
  incr index
}

# rsrp columns
# Each carrier's two banks face its update logic, east of the lanes.
set column_d [snap [expr {$core_right - $::env(EAST_BAND_WIDTH) - $bank_width}] $site_width]
set column_c [snap [expr {$column_d - $::env(RSRP_UPDATE_WIDTH) - $bank_width}] $site_width]
set index 0
foreach name [macros_of u_rsrp fakeregfile_128x64] {
  set y [expr {$column_top - ($index / 2) * $bank_height}]
  place_fixed $name [expr {$index % 2 ? $column_d : $column_c}] $y
  incr index
}

# histogram pairs
# Two facing pairs stand on the south edge, under the occupancy logic in the east half.
set pair_width [expr {2 * $histogram_width + $::env(HISTOGRAM_CHANNEL)}]
set index 0
foreach name [macros_of u_occupancy fakeram7_256x32] {
  set pair_center [expr {$core_left + $width * (0.55 + 0.25 * ($index / 2))}]
  set x [expr {$pair_center - $pair_width / 2 + ($index % 2) * ($histogram_width + $::env(HISTOGRAM_CHANNEL))}]
  place_fixed $name [snap $x $site_width] [expr {ceil($core_bottom / $track_pitch - 1e-6) * $track_pitch}]
  incr index
}

# taps
tapcell -distance $::env(TAP_DISTANCE) -tapcell_master $::env(TAP_CELL) -endcap_master $::env(TAP_CELL) \
  -halo_width_x $halo_x -halo_width_y $halo_y

# pins
# Release 2.0 takes the place of release 1.2 at the top, so every signal pin keeps its release 1.2 shape and
# place. The pin placer, run on the 2.0 netlist with the constraints below, moved 143 of the 159 pins.
if {[file exists $flow_dir/pin_places.tcl]} {
  source $flow_dir/pin_places.tcl
} else {
  set_io_pin_constraint -pin_names [get_ports {smp_* clk_ref rst_n}] -region left:*
  set_io_pin_constraint -pin_names [get_ports {msg_*}] \
    -region [format "top:%.2f-%.2f" [expr {$column_b + $bank_width}] $column_c]
  set_io_pin_constraint -pin_names [get_ports {ed_flag*}] -region right:*
  set_io_pin_constraint -pin_names [get_ports {scan_*}] -region bottom:*
  place_pins -hor_layers $::env(PIN_LAYER_HORIZONTAL) -ver_layers $::env(PIN_LAYER_VERTICAL)
}

source $flow_dir/grid.tcl

# signal wires off the memories on M5
# Wires that ran along a memory on M5 took the tracks beside its pins, and the router left end-of-line
# and cut spacing faults at pins that lie level with the memory's own M4 supply bars. Block M5 over each
# memory for signal nets, from the second track inside its pin face, once the grid has laid its straps
# there.
set m5 [[ord::get_db_tech] findLayer M5]
set face_clearance [expr {$m5_pitch + [$m5 getWidth] / 2}]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  if {[lindex [pin_face $inst] 0] eq "west"} {
    set cover [list [expr {[$box xMin] + $face_clearance}] [$box yMin] [$box xMax] [$box yMax]]
  } else {
    set cover [list [$box xMin] [$box yMin] [expr {[$box xMax] - $face_clearance}] [$box yMax]]
  }
  [odb::dbObstruction_create $block $m5 {*}$cover] setExceptPGNetsObstruction
}

source $flow_dir/check_macros.tcl
source $flow_dir/check_supply.tcl

write_stage floorplan
