# supply connections
# Every supply pin of every instance is on its net, and each net's grid is one connected piece.
set block [ord::get_db_block]
set open_pins {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      lappend open_pins "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
puts "supply pins unconnected: [llength $open_pins]"
foreach pin [lrange $open_pins 0 9] {
  puts "  $pin"
}
if {[llength $open_pins] > 0} {
  error "unconnected supply pins"
}
# Cells reach the rails only once detailed placement has legalized them, so before that only the grid
# and the taps are checked.
set stage_options -floorplanning
if {[info exists cells_legal] && $cells_legal} {
  set stage_options {}
}
foreach net {VDD VSS} {
  check_power_grid -net $net {*}$stage_options
}
