source [file join [file dirname [info script]] .. flow setup.tcl]
source $flow_dir/corners.tcl
define_flow_scenes
set final_dir $::env(BUILD_DIR)/metal_final
file mkdir $final_dir

# patched layout from the spliced DEF
# The DEF carries cells, places, fill and every wire of release 2.0 with the routed changes, and is read
# into a fresh database, since an incremental read takes no wires.
foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
read_lef $::env(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef
read_def $::env(BUILD_DIR)/metal_route/$top.def
set block [ord::get_db_block]

# dont_touch as the edit left it
set file [open $::env(BUILD_DIR)/metal_edit/dont_touch.tsv]
gets $file
set held 0
while {[gets $file line] >= 0} {
  lassign [split $line \t] kind name
  set object [expr {$kind eq "cell" ? [$block findInst $name] : [$block findNet $name]}]
  if {$object eq "NULL"} {
    error "metal final: no $kind $name to hold with dont_touch"
  }
  $object setDoNotTouch 1
  incr held
}
close $file
puts "metal final: dont_touch on $held cells and nets"

# routing layers as release 2.0 set them
set file [open $::env(BUILD_DIR)/metal_edit/routing_layers.tsv]
gets $file
while {[gets $file line] >= 0} {
  lassign [split $line \t] setting level
  $block set$setting $level
}
close $file
puts "metal final: routing layers M[$block getMinRoutingLayer] to M[$block getMaxRoutingLayer], clocks M[$block getMinLayerForClock] to M[$block getMaxLayerForClock]"

set ::clock_tree_built 1
read_tree_constraints

# checks of the layout
# No cell is placed or filled again. Every net must join its pins by metal, and the router's rules hold.
check_placement -verbose
set cells_legal 1
source $flow_dir/check_supply.tcl
set faults [check_wiring]
if {$faults} {
  error "metal final: $faults wiring faults"
}
puts "antenna violations: [check_antennas]"
drt::check_drc -output_file $final_dir/drc.rpt

# layout views
write_stage metal_final
write_verilog -remove_cells {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL} $final_dir/$top.v

# extracted timing
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $final_dir/$top.spef
read_spef $final_dir/$top.spef
set report_stage metal_final
source $flow_dir/report_timing.tcl
report_hold metal_final
report_design_area
report_cell_usage
