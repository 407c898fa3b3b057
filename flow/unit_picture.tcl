set folder $::env(BUILD_DIR)/$::env(LAYOUT_STAGE)
set top $::env(DESIGN_TOP)
foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
read_lef $::env(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef
read_def $folder/$top.def

# units by instance name
# A cell belongs to the first unit whose pattern its name matches. Each unit is drawn in a highlight
# group of its own, whose colour the GUI fixes, and its swatch repeats that colour in the legend.
set units {
  {{^u_ingress\.} 8 #ffa500 "ingress"}
  {{^u_sample_buffer\.} 12 #ffc0cb "sample buffer"}
  {{^u_pool\.gen_lane.*\.u_bank_select\.} 1 #ffff00 "bank select"}
  {{^u_pool\.u_(reference_table|pss_reference)\.} 7 #0000ff "reference table"}
  {{^u_pool\.} 2 #00ffff "lanes"}
  {{^u_scheduler\.} 3 #ff00ff "scheduler"}
  {{^u_(parser|msg_in|msg_out|report)\.} 13 #8b4513 "messages, config"}
  {{^u_rsrp\.} 0 #00ff00 "RSRP update"}
  {{^u_energy\.} 4 #ff0000 "energy unit"}
  {{^u_occupancy\.} 11 #008080 "occupancy"}
}
set neutral {^(u_clock_reset\.|clkbuf_|hold|FILLER_|TAP_|PHY_EDGE_|scan_)}
set block [ord::get_db_block]
set unassigned {}
set by_name 0
foreach inst [$block getInsts] {
  set id [$inst getId]
  set name [$inst getName]
  set unit($id) ""
  if {[[$inst getMaster] getType] eq "BLOCK" || [regexp $neutral $name]} {
    set unit($id) neutral
    continue
  }
  foreach entry $units {
    if {[regexp [lindex $entry 0] $name]} {
      set unit($id) [lindex $entry 1]
      incr by_name
      break
    }
  }
  if {$unit($id) eq ""} {
    lappend unassigned $id
  }
}

# neighbours on small nets
# Clock, reset and scan enable nets and the scan inputs would tie every unit to every other.
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL"} {
    continue
  }
  set members {}
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] ni {SI SE}} {
      lappend members [[$iterm getInst] getId]
    }
  }
  if {[llength $members] < 2 || [llength $members] > 24} {
    continue
  }
  foreach id $members {
    lappend neighbours($id) {*}$members
  }
}

# gates by their neighbours
# Synthesis and repair keep the hierarchy only in register and macro names, and name the gates between
# them _123_, rebuffer12 or remap12. Each such gate takes the unit that most of its neighbours have, in
# rounds outward from the registers, and one that no named cell reaches stays neutral.
set by_neighbours 0
for {set round 1} {$round <= 20 && [llength $unassigned] > 0} {incr round} {
  set found {}
  set left {}
  foreach id $unassigned {
    array unset votes
    if {[info exists neighbours($id)]} {
      foreach other $neighbours($id) {
        if {[string is integer -strict $unit($other)]} {
          incr votes($unit($other))
        }
      }
    }
    set best ""
    set most 0
    foreach {group count} [array get votes] {
      if {$count > $most} {
        set best $group
        set most $count
      }
    }
    if {$best eq ""} {
      lappend left $id
    } else {
      lappend found $id $best
    }
  }
  if {[llength $found] == 0} {
    break
  }
  foreach {id group} $found {
    set unit($id) $group
    incr by_neighbours
  }
  set unassigned $left
}
puts "unit cells: $by_name by name, $by_neighbours by neighbours, [llength $unassigned] left neutral"

# units in colour, routing and power hidden
foreach inst [$block getInsts] {
  set group $unit([$inst getId])
  if {[string is integer -strict $group]} {
    gui::highlight_inst [$inst getName] $group
    incr drawn($group)
  }
}
foreach entry $units {
  if {![info exists drawn([lindex $entry 1])]} {
    error "no cell matches the unit [lindex $entry 3]"
  }
}
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Misc/Instances/Names" visible false
gui::set_display_controls "Misc/Instances/Blockages" visible false
gui::set_display_controls "Misc/Scale bar" visible false

# neutral cells
# At this scale the GUI leaves out cells that are not highlighted, so the clock tree, hold buffers, fill
# and taps, which take every site that no unit takes, show as the background.
set neutral_colour #404040
gui::set_display_controls "Misc/Background" color $neutral_colour

# memories by their obstructions
# Their obstructions cover M1 to M4 whole, and the four hatchings draw each memory lighter than the
# neutral grey. The standard cells are too small at this scale for the GUI to draw their own shapes.
foreach layer {M1 M2 M3 M4} {
  gui::set_display_controls "Layers/$layer" visible true
  gui::set_display_controls "Layers/$layer" color #ffffff
}

set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set width [expr {double([$die xMax]) / $dbu}]
set height [expr {double([$die yMax]) / $dbu}]
# Take a whole number of database units a pixel, which the GUI would otherwise round up, losing a column.
set pixels 480
save_image -area [list 0 0 $width $height] -resolution [expr {floor($width / $pixels * $dbu) / $dbu}] ${folder}/${top}_units_layout.png

# legend
# The legend is an ImageMagick drawing, three columns of swatches that the make rule appends below the
# picture. The memory swatch is the mean grey of their hatching.
set entries {}
foreach entry $units {
  lappend entries [lindex $entry 2] [lindex $entry 3]
}
lappend entries #787878 "memories" $neutral_colour "clock tree, hold, fill"
set rows 4
set legend_height [expr {$rows * 19 + 10}]
set legend [open ${folder}/${top}_units_legend.mvg w]
puts $legend "viewbox 0 0 $pixels $legend_height"
puts $legend "fill \"#262626\" rectangle 0,0 $pixels,$legend_height"
puts $legend "font DejaVu-Sans font-size 13"
set index 0
foreach {colour text} $entries {
  set x [expr {8 + ($index / $rows) * 158}]
  set y [expr {6 + ($index % $rows) * 19}]
  puts $legend "stroke \"#a0a0a0\" fill \"$colour\" rectangle $x,$y [expr {$x + 14}],[expr {$y + 14}]"
  puts $legend "stroke none fill \"#f0f0f0\" text [expr {$x + 20}],[expr {$y + 12}] '$text'"
  incr index
}
close $legend
