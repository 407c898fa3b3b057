set corner $::env(REPORT_CORNER)
set top $::env(DESIGN_TOP)
set folder $::env(BUILD_DIR)/$::env(LAYOUT_STAGE)
set root [file dirname [file dirname [file normalize [info script]]]]

# one corner, functional mode
set library_folder [file dirname [lindex $::env(LIB_FILES) 0]]
foreach lib [concat $::env(LIB_FILES) [list $library_folder/asap7sc7p5t_INVBUF_SLVT_SS_nldm_220122.lib.gz]] {
  read_liberty [string map [list _SS_ _${corner}_] $lib]
}
read_db $folder/$top.odb
read_spef $folder/$top.spef
set ::clock_tree_built 1
read_sdc $root/constraints/dme_func.sdc

proc slack {side args} {
  set paths [find_timing_paths -path_delay $side {*}$args -sort_by_slack]
  if {![llength $paths]} {
    return "-"
  }
  return [format %.1f [get_property [lindex $paths 0] slack]]
}

# changed paths
# The endpoints are the bit-23 register and the spare flop of the sequence register. Every changed
# net of the edit is timed through, where the layout has it.
set rows {}
set bit_pin [get_pins -of_objects [get_cells {u_report.buffer_data[23]*}] -filter "lib_pin_name == D"]
lappend rows [list "bit 23 of the report buffer, D" [slack max -to $bit_pin] [slack min -to $bit_pin]]
set file [open $::env(BUILD_DIR)/metal_edit/spares_used.tsv]
gets $file
while {[gets $file line] >= 0} {
  lassign [split $line \t] cell master use
  if {$use eq "sequence register"} {
    set pin [get_pins $cell/D]
    set placed [expr {[get_nets -quiet -of_objects $pin] ne "" && [get_name [get_nets -of_objects $pin]] ne "${cell}_low"}]
    lappend rows [list "sequence register $cell, D" [expr {$placed ? [slack max -to $pin] : "-"}] \
      [expr {$placed ? [slack min -to $pin] : "-"}]]
  }
}
close $file
set file [open $::env(BUILD_DIR)/metal_edit/changed_nets.tsv]
gets $file
while {[gets $file line] >= 0} {
  lassign [split $line \t] name change
  set net [get_nets -quiet $name]
  if {$net eq "" || [string match *_low $name]} {
    lappend rows [list "net $name ($change)" - -]
    continue
  }
  lappend rows [list "net $name ($change)" [slack max -through $net] [slack min -through $net]]
}
close $file
lappend rows [list "whole design" [slack max] [slack min]]

set report [open $folder/metal_slacks_$corner.tsv w]
puts $report "point\tsetup_ps\thold_ps"
foreach row $rows {
  puts $report [join $row \t]
  puts [format "metal slack %s %-62s setup %8s  hold %8s" $corner {*}$row]
}
close $report
