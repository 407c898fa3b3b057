source [file join [file dirname [info script]] .. flow setup.tcl]
set stage place
if {[info exists ::env(REPORT_STAGE)]} {
  set stage $::env(REPORT_STAGE)
}
read_stage $stage
estimate_parasitics -placement

# column select of the reference table
# The paths run from the select index register and the stored taps through the select tree into the
# column register, at the slow corner of the flow's libraries with ideal clocks before the tree.
set columns [get_pins u_pool.u_reference_table.column_*/D]
if {[llength $columns] != 64} {
  error "[llength $columns] column register inputs, not 64"
}
set paths [find_timing_paths -to $columns -path_delay max -group_path_count 1000 -endpoint_path_count 1 \
  -sort_by_slack]
if {[llength $paths] == 0} {
  error "no timed path into the column register"
}
set worst [get_property [lindex $paths 0] slack]
set best [get_property [lindex $paths end] slack]
set report_file $::env(BUILD_DIR)/$stage/select_path.rpt
report_checks -to $columns -path_delay max -group_path_count 1 -format full_clock_expanded \
  -fields {fanout cap slew} -digits 1 > $report_file
puts [format "select path %s: worst setup slack %.1f ps, best %.1f ps over the 64 column bits" $stage $worst $best]
