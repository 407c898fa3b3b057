set folder $::env(BUILD_DIR)/metal_final
set top $::env(DESIGN_TOP)
foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
read_lef $::env(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef
read_def $folder/$top.def
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc rows {path} {
  set file [open $path]
  gets $file
  set rows {}
  while {[gets $file line] >= 0} {
    lappend rows [split $line \t]
  }
  close $file
  return $rows
}

# cells and nets of the fix
# The used spares are drawn in yellow, the bit-23 register in cyan, and the changed nets in red over
# the layers that the fix may change. Other nets and the upper layers stay hidden.
set cells [lmap row [rows $::env(BUILD_DIR)/metal_edit/spares_used.tsv] {lindex $row 0}]
set nets [lmap row [rows $::env(BUILD_DIR)/metal_edit/changed_nets.tsv] {lindex $row 0}]
set bit_register ""
foreach inst [$block getInsts] {
  if {[string match {u_report.buffer_data\[23\]*} [string map {\\ {}} [$inst getName]]]} {
    set bit_register [$inst getName]
  }
}
if {$bit_register eq ""} {
  error "metal picture: no bit-23 register"
}
foreach cell $cells {
  gui::highlight_inst $cell 1
}
gui::highlight_inst $bit_register 2
foreach net $nets {
  if {![string match *_low $net]} {
    gui::highlight_net $net 4
  }
}

gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Misc/Instances/Names" visible false
gui::set_display_controls "Misc/Instances/Pins" visible false
gui::set_display_controls "Misc/Scale bar" visible true
gui::set_display_controls "Misc/Background" color #404040

# area around the fix
set boxes [lmap name [concat $cells [list $bit_register]] {[$block findInst $name] getBBox}]
foreach net $nets {
  if {[string match *_low $net]} {
    continue
  }
  foreach iterm [[$block findNet $net] getITerms] {
    set box [[$iterm getInst] getBBox]
    lassign [list [$box xMin] [$box yMin]] x y
    if {abs($x - [[lindex $boxes 0] xMin]) < 20 * $dbu && abs($y - [[lindex $boxes 0] yMin]) < 20 * $dbu} {
      lappend boxes $box
    }
  }
}
set margin [expr {2 * $dbu}]
set left [expr {double([tcl::mathfunc::min {*}[lmap box $boxes {$box xMin}]] - $margin) / $dbu}]
set bottom [expr {double([tcl::mathfunc::min {*}[lmap box $boxes {$box yMin}]] - $margin) / $dbu}]
set right [expr {double([tcl::mathfunc::max {*}[lmap box $boxes {$box xMax}]] + $margin) / $dbu}]
set upper [expr {double([tcl::mathfunc::max {*}[lmap box $boxes {$box yMax}]] + $margin) / $dbu}]
save_image -area [list $left $bottom $right $upper] -width 960 $folder/${top}_fix.png
puts [format "metal picture: %.1f um by %.1f um around the fix" [expr {$right - $left}] [expr {$upper - $bottom}]]
