set folder $::env(BUILD_DIR)/$::env(LAYOUT_STAGE)
foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
read_lef $::env(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef
read_def $folder/$::env(DESIGN_TOP).def

# cells, macros and signal wires without the grid and fill
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Instances/Physical/*" visible false

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set width [expr {double([$die xMax]) / $dbu}]
set height [expr {double([$die yMax]) / $dbu}]
save_image -area [list 0 0 $width $height] -resolution [expr {$width / 1000.0}] $folder/$::env(DESIGN_TOP).png
