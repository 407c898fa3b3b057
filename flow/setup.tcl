set flow_dir [file dirname [file normalize [info script]]]
set build_dir $::env(BUILD_DIR)
set top $::env(DESIGN_TOP)

# timing libraries
# The stages after the floorplan take the LEF views from their database.
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}

# Read the constraints and stop on any object that they name and the design lacks, because the timer only
# warns and then leaves that constraint out.
proc read_constraints {} {
  sta::redirect_string_begin
  read_sdc $::env(SDC_FILE)
  set messages [sta::redirect_string_end]
  puts -nonewline $messages
  set unmatched [regexp -all -line {^.*not found.*$} $messages]
  if {$unmatched > 0} {
    error "constraints name $unmatched objects that the design lacks"
  }
  source $::env(PLATFORM_DIR)/setRC.tcl
}

proc write_stage {stage} {
  set folder $::env(BUILD_DIR)/$stage
  file mkdir $folder
  write_db $folder/$::env(DESIGN_TOP).odb
  write_def $folder/$::env(DESIGN_TOP).def
}

proc read_stage {stage} {
  read_db $::env(BUILD_DIR)/$stage/$::env(DESIGN_TOP).odb
  read_constraints
}

# setup repair cells
# A grade with REPAIR_SLVT at 1 lets the setup repairs take SLVT logic cells, and every other step keeps to
# LVT. The SLVT flops and clock gates are never read.
proc allow_slvt {allow} {
  if {!$::env(REPAIR_SLVT)} {
    return
  }
  if {$allow} {
    unset_dont_use [get_lib_cells *_ASAP7_75t_SL]
    set_dont_use $::env(DONT_USE_CELLS)
  } else {
    set_dont_use [get_lib_cells *_ASAP7_75t_SL]
  }
}

# Worst setup slack of the session in ps, the time unit of the constraints.
proc worst_setup_slack {} {
  set paths [find_timing_paths -path_delay max -group_path_count 1 -sort_by_slack]
  return [get_property [lindex $paths 0] slack]
}
