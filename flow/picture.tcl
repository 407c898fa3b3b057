set stage place
if {[info exists ::env(PICTURE_STAGE)]} {
  set stage $::env(PICTURE_STAGE)
}
set folder $::env(BUILD_DIR)/$stage

foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
read_def $folder/$::env(DESIGN_TOP).def

# cells and macros without the grid
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Instances/Physical/*" visible false

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set width [expr {double([$die xMax]) / $dbu}]
set height [expr {double([$die yMax]) / $dbu}]
save_image -area [list 0 0 $width $height] -resolution [expr {$width / 800.0}] $folder/$::env(DESIGN_TOP).png
