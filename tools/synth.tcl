set top $::env(DESIGN_TOP)
set out $::env(SYNTH_DIR)

set_thread_count $::env(THREADS)

# libraries
# The first file sets the time unit, so the kit's cells come before the memories.
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
set_dont_use $::env(SYNTH_DONT_USE_CELLS)

# registers as written
# Keep constant and equal registers, so that the rtl equivalence check pairs every flop by name.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_rtl -top $top -parameter LANE_COUNT=$::env(LANE_COUNT) {*}$::env(RTL_FILES)

# units kept as hierarchy
# SYNTH_KEEP_HIERARCHY lists the modules to keep, for counting cells by unit. The flow takes the flat netlist.
# Leave dme_clock_reset flat: the constraints name its clock gate pins by their flattened names.
set keep_units ""
if {[info exists ::env(SYNTH_KEEP_HIERARCHY)]} {
  set keep_units $::env(SYNTH_KEEP_HIERARCHY)
}
if {$keep_units ne ""} {
  set_keep_hierarchy {*}$keep_units
}
link_design $top
read_sdc -read_dir $::env(SDC_DIR) $::env(SDC_FILE)

# clock gates
# The clk_ref gate is enabled by a constant, and would be dropped without dont_touch.
set_dont_touch [get_cells -hierarchical *u_gate_*.u_cell]

# SYNTH_EFFORT raises the effort for the patched copy of the ECO, whose new logic must meet port budgets
# with no later rebuild. Release 1.1 builds at the default.
set effort {}
if {[info exists ::env(SYNTH_EFFORT)] && $::env(SYNTH_EFFORT) ne ""} {
  set effort [list -effort $::env(SYNTH_EFFORT)]
}
synthesize -stages $out/stages {*}$effort
report_results
write_netlist $out/$top.v

report_cell_usage -flat > $out/cells.rpt
report_design_area >> $out/cells.rpt
if {$keep_units ne ""} {
  report_cell_usage > $out/modules.rpt
}
