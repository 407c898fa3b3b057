source [file join [file dirname [info script]] setup.tcl]
read_stage global
set_dont_use $::env(DONT_USE_CELLS)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# ties and ports
# Each constant input gets a tie cell of its own, close by, in place of one net across the block.
repair_tie_fanout -separation 1 $::env(TIE_LOW_CELL)/L
repair_tie_fanout -separation 1 $::env(TIE_HIGH_CELL)/H
buffer_ports

# electrical repair
estimate_parasitics -placement
repair_design

# setup repair
# Clocks are still ideal here, so hold is repaired after the clock tree.
detailed_placement
estimate_parasitics -placement
repair_timing -setup -repair_tns 100

# detailed placement
detailed_placement
optimize_mirroring
check_placement -verbose
set cells_legal 1
source $flow_dir/check_supply.tcl

write_stage place
estimate_parasitics -placement
set report_stage place
source $flow_dir/report_timing.tcl
