set mode $::env(HANDOFF_MODE)
set corner $::env(HANDOFF_CORNER)
set top $::env(DESIGN_TOP)
set final_dir $::env(BUILD_DIR)/$::env(LAYOUT_STAGE)
set handoff_dir $::env(HANDOFF_DIR)

# one corner, one mode
set library_folder [file dirname [lindex $::env(LIB_FILES) 0]]
set libraries $::env(LIB_FILES)
if {"$library_folder/asap7sc7p5t_INVBUF_SLVT_SS_nldm_220122.lib.gz" ni $libraries} {
  lappend libraries $library_folder/asap7sc7p5t_INVBUF_SLVT_SS_nldm_220122.lib.gz
}
foreach lib $libraries {
  read_liberty [string map [list _SS_ _${corner}_] $lib]
}
read_db $final_dir/$top.odb
read_spef $final_dir/$top.spef
set ::clock_tree_built 1

# The constraints come without set_driving_cell, whose delay on the clock port would otherwise be counted
# into every arc of the model. The top gives the clock port its own driver.
read_sdc $::env(HANDOFF_MODEL_SDC)
write_timing_model -library_name ${top}_${mode}_$corner -cell_name $top $handoff_dir/${top}_${mode}_$corner.lib
