source [file join [file dirname [info script]] setup.tcl]
read_stage scan
set_dont_use $::env(DONT_USE_CELLS)
allow_slvt 0
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# global placement
global_placement -timing_driven -density $::env(PLACE_DENSITY)

source $flow_dir/spares.tcl
source $flow_dir/scan_stitch.tcl
source $flow_dir/check_constraints.tcl
source $flow_dir/check_supply.tcl

write_stage global
