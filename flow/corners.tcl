# slow and fast scenes
# The libraries of the placement are the slow ones, and their fast twins are read beside them. The
# memories' single view serves both scenes. The clock tree's buffers are SLVT.
set library_folder [file dirname [lindex $::env(LIB_FILES) 0]]
set tree_library asap7sc7p5t_INVBUF_SLVT_SS_nldm_220122.lib.gz
set slow_libraries [concat $::env(LIB_FILES) [list $library_folder/$tree_library]]
set fast_libraries [lmap lib $slow_libraries {string map {_SS_ _FF_} $lib}]
foreach lib [concat $slow_libraries $fast_libraries] {
  if {$lib ni $::env(LIB_FILES)} {
    read_liberty $lib
  }
}
define_scene slow -liberty $slow_libraries
define_scene fast -liberty $fast_libraries

# Reread the constraints with the clock wires on M5, where the tree runs, in place of the platform's
# estimate of almost three times the resistance.
proc read_tree_constraints {} {
  read_constraints
  set_wire_rc -clock -layer M5
}
