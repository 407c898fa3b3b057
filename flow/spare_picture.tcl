set folder $::env(BUILD_DIR)/$::env(LAYOUT_STAGE)
set top $::env(DESIGN_TOP)
foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
read_lef $::env(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef
read_def $folder/$top.def

# spare cells by role
# Gates and ties share one highlight group, and each clock's flops have a group of their own, whose colour
# the GUI fixes. The legend repeats the colours.
set groups {
  {gate 1 #ffff00 "spare gates, ties"}
  {clk_ref 4 #ff0000 "flop clk_ref"}
  {clk_div2 2 #00ffff "flop clk_div2"}
  {clk_div4 3 #ff00ff "flop clk_div4"}
}
set block [ord::get_db_block]
set clusters {}
foreach inst [$block getInsts] {
  if {![regexp {^(spare_x\d+_y\d+)_(.+)$} [$inst getName] -> prefix rest]} {
    continue
  }
  set role gate
  regexp {^flop_(.+)$} $rest -> role
  set entry [lsearch -exact -index 0 -inline $groups $role]
  if {$entry eq ""} {
    error "spare cell [$inst getName] has no group"
  }
  gui::highlight_inst [$inst getName] [lindex $entry 1]
  dict lappend clusters $prefix [$inst getBBox]
}
if {![dict size $clusters]} {
  error "no spare cell in $folder/$top.def"
}
puts "spare picture: [dict size $clusters] clusters"

# routing and power hidden
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Misc/Instances/Names" visible false
gui::set_display_controls "Misc/Instances/Blockages" visible false
gui::set_display_controls "Misc/Scale bar" visible false
set background #404040
gui::set_display_controls "Misc/Background" color $background

# memories by their obstructions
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
set resolution [expr {floor($width / $pixels * $dbu) / $dbu}]
save_image -area [list 0 0 $width $height] -resolution $resolution $folder/${top}_spares_layout.png

# core and cluster frames
# A cluster is a few pixels at this scale, so the make rule draws a frame around each one and the core's
# outline over the picture, from this drawing in pixels.
set image_width [expr {int(floor($width / $resolution))}]
set image_height [expr {int(floor($height / $resolution))}]
proc pixel_x {value} {
  return [expr {round(double($value) / $::dbu / $::resolution)}]
}
proc pixel_y {value} {
  return [expr {$::image_height - round(double($value) / $::dbu / $::resolution)}]
}
set core [$block getCoreArea]
set overlay [open $folder/${top}_spares_frames.mvg w]
puts $overlay "viewbox 0 0 $image_width $image_height"
puts $overlay "fill none stroke \"#c0c0c0\" stroke-width 1"
puts $overlay "rectangle [pixel_x [$core xMin]],[pixel_y [$core yMax]] [pixel_x [$core xMax]],[pixel_y [$core yMin]]"
puts $overlay "stroke \"#ffffff\""
dict for {prefix boxes} $clusters {
  set left [tcl::mathfunc::min {*}[lmap box $boxes {$box xMin}]]
  set right [tcl::mathfunc::max {*}[lmap box $boxes {$box xMax}]]
  set bottom [tcl::mathfunc::min {*}[lmap box $boxes {$box yMin}]]
  set top_edge [tcl::mathfunc::max {*}[lmap box $boxes {$box yMax}]]
  puts $overlay "rectangle [expr {[pixel_x $left] - 2}],[expr {[pixel_y $top_edge] - 2}] [expr {[pixel_x $right] + 2}],[expr {[pixel_y $bottom] + 2}]"
}
close $overlay

# legend
set entries {}
foreach entry $groups {
  lappend entries [lindex $entry 2] [lindex $entry 3]
}
lappend entries #787878 "memories" $background "other cells, fill"
set rows 2
set legend_height [expr {$rows * 19 + 10}]
set legend [open $folder/${top}_spares_legend.mvg w]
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
