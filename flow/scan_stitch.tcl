# scan chains by location
# The scan flops are cut into equal chains by x, and each chain runs up and down its own strip, so that
# chain wires stay short. Every flop of the three functional clocks shifts on scan_clk through the same
# root mux and gates, so a chain may cross domains.
set block [ord::get_db_block]
set chains $::env(SCAN_CHAINS)

# Each entry holds the flop, its shift input and its place. The synchronizer flops shift in through
# their scan mux.
set flops {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match $::env(SCAN_FLOP_PATTERN) $master]} {
    set shift_in [$inst findITerm SI]
  } elseif {[string match $::env(ASYNC_FLOP_PATTERN) $master]} {
    set shift_in [[$block findInst "[$inst getName]_scan_mux"] findITerm B1]
  } else {
    continue
  }
  lassign [$inst getLocation] x y
  lappend flops [list $inst $x $y $shift_in]
}
set flops [lsort -integer -index 1 $flops]
set count [llength $flops]
puts "scan flops: $count in $chains chains"

proc disconnect_drivers {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
      $iterm disconnect
      set used 0
      foreach other [$driver getITerms] {
        if {[$other isOutputSignal] && [$other getNet] ne "NULL"} {
          set used 1
        }
      }
      if {!$used} {
        odb::dbInst_destroy $driver
      }
    }
  }
}

# scan output gates
set scan_out_master [[ord::get_db] findMaster $::env(SCAN_OUT_GATE_CELL)]
lassign $::env(SCAN_OUT_GATE_PINS) scan_out_data_pin scan_out_mode_pin scan_out_output_pin
set scan_mode_net [[$block findBTerm $::env(SCAN_MODE_PORT)] getNet]

for {set chain 0} {$chain < $chains} {incr chain} {
  set first [expr {$chain * $count / $chains}]
  set last [expr {($chain + 1) * $count / $chains - 1}]
  set members [lsort -integer -index 2 [lrange $flops $first $last]]
  if {$chain % 2} {
    set members [lreverse $members]
  }

  # A chain never ends on the first stage of a synchronizer, whose output would then reach a port directly.
  if {[string match $::env(SYNCHRONIZER_FIRST_STAGE) [[lindex $members end 0] getName]]} {
    set members [linsert [lrange $members 0 end-2] end [lindex $members end] [lindex $members end-1]]
  }

  set scan_in [$block findBTerm "$::env(SCAN_IN_PORT)\[$chain\]"]
  set scan_out [$block findBTerm "$::env(SCAN_OUT_PORT)\[$chain\]"]
  if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
    error "no scan port for chain $chain"
  }
  set previous [$scan_in getNet]
  if {$previous eq "NULL"} {
    set previous [odb::dbNet_create $block "$::env(SCAN_IN_PORT)\[$chain\]"]
    $scan_in connect $previous
  }
  foreach member $members {
    lassign $member flop x y shift_in
    $shift_in disconnect
    $shift_in connect $previous
    set previous [[$flop findITerm QN] getNet]
  }

  # The scan outputs are tied low in the RTL: their tie cells go, and the last flop drives the port
  # through a gate on scan_mode, which keeps the port low in functional mode as the interface requires.
  set port_net [$scan_out getNet]
  if {$port_net ne "NULL"} {
    disconnect_drivers $port_net
    $scan_out disconnect
  }
  lassign [lindex $members end] last_flop last_x last_y
  set gate [odb::dbInst_create $block $scan_out_master "scan_out_gate_$chain"]
  $gate setLocation $last_x $last_y
  $gate setPlacementStatus PLACED
  [$gate findITerm $scan_out_data_pin] connect $previous
  [$gate findITerm $scan_out_mode_pin] connect $scan_mode_net
  set gate_net [odb::dbNet_create $block "scan_out_gated_$chain"]
  [$gate findITerm $scan_out_output_pin] connect $gate_net
  $scan_out connect $gate_net
}
global_connect
