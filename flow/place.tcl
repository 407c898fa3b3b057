source [file join [file dirname [info script]] setup.tcl]
read_stage global
set_dont_use $::env(DONT_USE_CELLS)
allow_slvt 0
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# ties and ports
# Each constant input gets a tie cell of its own, close by, in place of one net across the block.
repair_tie_fanout -separation 1 $::env(TIE_LOW_CELL)/L
repair_tie_fanout -separation 1 $::env(TIE_HIGH_CELL)/H
buffer_ports

# port buffers
# Hold each port's buffer and the port's own net, so that no later repair takes the buffer out or puts hold
# buffers between it and the pin. A port that global placement's timing repair had already buffered keeps
# that buffer. In layout B8 the setup repair took out the buffer of smp_tag[2], its
# register stood 64 um from the pin, and the 12 fF of port wire put the port's Liberty model 2.3 ps off the
# netlist in hold, over the hand-off check's 2 ps. The final stage frees them again.
set held_ports 0
foreach bterm [[ord::get_db_block] getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] != 1} {
    continue
  }
  set inst [[lindex [$net getITerms] 0] getInst]
  if {[string match BUF* [[$inst getMaster] getName]]} {
    $net setDoNotTouch 1
    $inst setDoNotTouch 1
    incr held_ports
  }
}
puts "port buffers held: $held_ports"

# electrical repair
estimate_parasitics -placement
repair_design

# setup repair
# Clocks are still ideal here, so hold is repaired after the clock tree.
detailed_placement
estimate_parasitics -placement
allow_slvt 1
repair_timing -setup -repair_tns 100
allow_slvt 0

# detailed placement
detailed_placement
source $flow_dir/spare_reach.tcl
optimize_mirroring
check_placement -verbose
set cells_legal 1
source $flow_dir/check_supply.tcl

write_stage place
estimate_parasitics -placement
set report_stage place
source $flow_dir/report_timing.tcl
