source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/corners.tcl
define_flow_scenes
read_db $::env(BUILD_DIR)/eco/$top.odb
set ::clock_tree_built 1
read_tree_constraints

# fill
# Plain fillers only, in both threshold flavours: the decap cells carry M1 shapes that can meet wires
# laid before them.
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
global_connect
check_placement -verbose
set cells_legal 1
source $flow_dir/check_supply.tcl

# routing checks
set final_dir $::env(BUILD_DIR)/final
puts "antenna violations: [check_antennas]"
drt::check_drc -output_file $final_dir/drc.rpt

# layout views
# The database and DEF are written before extraction, which drops the router's metal patches.
# port buffers freed
# The place stage held each port's buffer and net. The views and reports judge them as free cells.
foreach bterm [[ord::get_db_block] getBTerms] {
  set net [$bterm getNet]
  if {$net ne "NULL" && [$net isDoNotTouch] && [llength [$net getITerms]] == 1} {
    set inst [[lindex [$net getITerms] 0] getInst]
    if {[string match BUF* [[$inst getMaster] getName]]} {
      $net setDoNotTouch 0
      $inst setDoNotTouch 0
    }
  }
}
write_stage final
write_verilog -remove_cells {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL} $final_dir/$top.v

# extracted timing
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $final_dir/$top.spef
read_spef $final_dir/$top.spef
set report_stage final
source $flow_dir/report_timing.tcl
report_hold final
report_design_area
report_cell_usage
