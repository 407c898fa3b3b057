source [file join [file dirname [info script]] .. flow setup.tcl]
set edit_dir $::env(BUILD_DIR)/metal_edit
file mkdir $edit_dir
read_db $::env(BUILD_DIR)/final/$top.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Names are matched with the netlist's escapes taken out.
proc find_one {pattern} {
  set found {}
  foreach inst [$::block getInsts] {
    if {[string match $pattern [string map {\\ {}} [$inst getName]]]} {
      lappend found [$inst getName]
    }
  }
  if {[llength $found] != 1} {
    error "metal edit: [llength $found] cells match $pattern, not one"
  }
  return [$::block findInst [lindex $found 0]]
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  error "metal edit: [$inst getName] drives no net"
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
  lassign [centre $a] ax ay
  lassign [centre $b] bx by
  return [expr {abs($ax - $bx) + abs($ay - $by)}]
}

# The net that an inverter makes of the given net, or the AND of two nets, as the netlist holds it.
proc gate_output {pattern inputs} {
  set first [$::block findNet [lindex $inputs 0]]
  foreach iterm [$first getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || ![string match $pattern [[$inst getMaster] getName]]} {
      continue
    }
    set seen [lsort [lmap pin [$inst getITerms] {
      expr {[$pin isInputSignal] && [$pin getNet] ne "NULL" ? [[$pin getNet] getName] : [continue]}
    }]]
    if {$seen eq [lsort $inputs]} {
      return [[output_net $inst] getName]
    }
  }
  return ""
}

# registers of the report unit
# Every flop is a scan flop with QN alone, so the true levels of report_busy and header_due are the
# inverters on their QN nets, and an empty buffer is the AND of both count bits' QN.
set bit_register [find_one {u_report.buffer_data\[23\]*}]
set busy_register [find_one {u_report.report_busy*}]
set due_register [find_one {u_report.header_due*}]
set count_registers [list [find_one {u_report.buffer_count\[0\]*}] [find_one {u_report.buffer_count\[1\]*}]]
set busy [gate_output INV* [list [[[$busy_register findITerm QN] getNet] getName]]]
set due [gate_output INV* [list [[[$due_register findITerm QN] getNet] getName]]]
set empty [gate_output AND2* [lmap register $count_registers {[[$register findITerm QN] getNet] getName}]]
puts "metal edit: report_busy $busy, header_due $due, buffer empty $empty"

# load condition
# The header loads when the report is busy, its header is due and the buffer is empty. The netlist holds
# that as the output of one AND3, which the fix taps.
set load [gate_output AND3* [list $busy $due $empty]]
if {$load eq ""} {
  error "metal edit: no single net holds the header load; the fix then builds it from spare NANDs and a NOR"
}
puts "metal edit: header load $load"

# cluster nearest the bit-23 register
# A cluster is free when every input of its gates still hangs on its low tie.
proc cluster_free {prefix} {
  set low [$::block findNet ${prefix}_low]
  foreach inst [$::block getInsts] {
    if {![string match ${prefix}_* [$inst getName]]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set pin [[$iterm getMTerm] getName]
      if {([$iterm isInputSignal] && ![string match *flop* [$inst getName]] || $pin eq "D") && [$iterm getNet] ne $low} {
        return 0
      }
    }
  }
  return 1
}
set cluster ""
foreach inst [$block getInsts] {
  if {[regexp {^(spare_x\d+_y\d+)_flop_clk_div4$} [$inst getName] -> prefix] && [cluster_free $prefix]} {
    set reach [distance $inst $bit_register]
    if {$cluster eq "" || $reach < [lindex $cluster 1]} {
      set cluster [list $prefix $reach]
    }
  }
}
lassign $cluster prefix reach
puts [format "metal edit: cluster %s, its clk_div4 flop %.1f um from the bit-23 register" $prefix [expr {double($reach) / $dbu}]]

# cells of the cluster
proc spare {prefix master index} {
  set found {}
  foreach inst [$::block getInsts] {
    if {[string match ${prefix}_* [$inst getName]] && [[$inst getMaster] getName] eq $master} {
      lappend found $inst
    }
  }
  set found [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
  if {[llength $found] <= $index} {
    error "metal edit: $prefix has no spare $master number $index"
  }
  return [lindex $found $index]
}
set flop [$block findInst ${prefix}_flop_clk_div4]
set true_inverter [spare $prefix INVx1_ASAP7_75t_L 0]
set reset_inverter [spare $prefix INVx1_ASAP7_75t_L 1]
set toggle [spare $prefix XOR2x1_ASAP7_75t_L 0]
set next [spare $prefix NOR2x1_ASAP7_75t_L 0]
set header_gate [spare $prefix AO22x1_ASAP7_75t_L 0]
set low_net [$block findNet ${prefix}_low]

# report unit's reset
# The reset leaves the clock block as reset_div4 on a clk_ref register's QN and is buffered on to its
# loads. The fix taps the net of that tree whose nearest load is closest to the spare flop, and takes
# its polarity from the inverters on the way.
set reset_register [find_one {u_clock_reset.reset_div4*}]
set queue [list [list [[$reset_register findITerm QN] getNet] 0]]
set reset ""
while {[llength $queue]} {
  set queue [lassign $queue entry]
  lassign $entry net active_high
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(BUF|INV|HB)} $master]} {
      lappend queue [list [output_net $inst] [expr {[string match INV* $master] ? !$active_high : $active_high}]]
      continue
    }
    set reach [distance $inst $flop]
    if {$reset eq "" || $reach < [lindex $reset 2]} {
      set reset [list $net $active_high $reach]
    }
  }
}
lassign $reset reset_net reset_active_high
puts [format "metal edit: reset net %s, active %s, nearest load %.1f um from the spare flop" [$reset_net getName] \
  [expr {$reset_active_high ? "high" : "low"}] [expr {double([lindex $reset 2]) / $dbu}]]

# slacks before the fix
# Setup at the slow corner in the functional mode, from the release 2.0 parasitics. The AO22 ends every
# path into bit 23, so the slack there must cover its delay and the wire out to the cluster and back.
read_liberty [file dirname [lindex $::env(LIB_FILES) 0]]/asap7sc7p5t_INVBUF_SLVT_SS_nldm_220122.lib.gz
read_spef $::env(BUILD_DIR)/final/$top.spef
set ::clock_tree_built 1
read_sdc [file join $flow_dir .. constraints dme_func.sdc]
source $::env(PLATFORM_DIR)/setRC.tcl
set bit_pin [get_pins -of_objects [get_cells [$bit_register getName]] -filter "lib_pin_name == D"]
set bit_slack [get_property [lindex [find_timing_paths -to $bit_pin -path_delay max] 0] slack]
set reset_slack [get_property [lindex [find_timing_paths -through [get_nets [$reset_net getName]] -path_delay max] 0] slack]
set load_slack [get_property [lindex [find_timing_paths -through [get_nets $load] -path_delay max] 0] slack]
set worst_slack [get_property [lindex [find_timing_paths -path_delay max -sort_by_slack] 0] slack]
set record [open $edit_dir/slacks_before.tsv w]
puts $record "point\tslack_ps"
puts $record "bit 23 of the report buffer\t[format %.1f $bit_slack]"
puts $record "reset net [$reset_net getName]\t[format %.1f $reset_slack]"
puts $record "header load $load\t[format %.1f $load_slack]"
puts $record "whole design\t[format %.1f $worst_slack]"
close $record
puts [format "metal edit: setup slack before the fix at SS, bit 23 %.1f ps, reset %.1f ps, load %.1f ps, design %.1f ps" \
  $bit_slack $reset_slack $load_slack $worst_slack]

# The AO22 and its detour of twice the cluster's distance cost about 60 ps at the slow corner. With less
# slack than that above the design's worst, the plan ORs the bit in at the push register instead.
set detour_cost 60.0
if {$bit_slack - $detour_cost < $worst_slack} {
  error "metal edit: bit 23 has [format %.1f $bit_slack] ps, short of the AO22's cost above the worst; take the push-register fallback"
}

# rewiring
# The spare gates, ties and low nets carry dont_touch. Clear it on what the fix edits, and set it again.
set used [list $flop $true_inverter $toggle $next $header_gate]
if {!$reset_active_high} {
  lappend used $reset_inverter
}
foreach inst $used {
  $inst setDoNotTouch 0
}
$low_net setDoNotTouch 0

proc wire {inst pin net} {
  set iterm [$inst findITerm $pin]
  if {[$iterm getNet] ne "NULL"} {
    $iterm disconnect
  }
  $iterm connect $net
}
proc new_net {name} {
  set net [odb::dbNet_create $::block $name]
  $net setSigType SIGNAL
  return $net
}

# sequence register on the spare clk_div4 flop
# D = NOR(reset, XOR(QN, load)) holds the bit through a reset and toggles it with each header. The flop
# keeps its clock leaf, scan input and scan enable, so the chains keep their lengths and inversions.
set shift_net [[$flop findITerm QN] getNet]
set sequence_true [new_net header_sequence_true]
set sequence_toggle [new_net header_sequence_toggle]
set sequence_next [new_net header_sequence_next]
wire $true_inverter A $shift_net
wire $true_inverter Y $sequence_true
wire $toggle A $shift_net
wire $toggle B [$block findNet $load]
wire $toggle Y $sequence_toggle
if {$reset_active_high} {
  wire $next A $reset_net
} else {
  set sequence_reset [new_net header_sequence_reset]
  wire $reset_inverter A $reset_net
  wire $reset_inverter Y $sequence_reset
  wire $next A $sequence_reset
}
wire $next B $sequence_toggle
wire $next Y $sequence_next
wire $flop D $sequence_next

# bit 23 of the header word
# D23 = old D23 OR (load AND sequence). Both A inputs of the AO22 take the old D23, which leaves the high
# tie unused: the sign-off command counts a tie that had no connection in release 2.0 as an added cell.
set old_net [[$bit_register findITerm D] getNet]
set bit_net [new_net header_bit_23]
wire $header_gate A1 $old_net
wire $header_gate A2 $old_net
wire $header_gate B1 [$block findNet $load]
wire $header_gate B2 $sequence_true
wire $header_gate Y $bit_net
wire $bit_register D $bit_net

foreach inst $used {
  if {$inst ne $flop} {
    $inst setDoNotTouch 1
  }
}
$low_net setDoNotTouch 1

# changed nets
# New nets and nets that lost a pin are routed whole. A tapped net keeps its wiring and gets only the
# branch to its new pins.
set changes [open $edit_dir/changed_nets.tsv w]
puts $changes "net\tchange"
foreach net [list $sequence_true $sequence_toggle $sequence_next $bit_net] {
  puts $changes "[$net getName]\tnew"
}
if {!$reset_active_high} {
  puts $changes "[$sequence_reset getName]\tnew"
}
foreach net [list $old_net $low_net] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  puts $changes "[$net getName]\tpins moved"
}
foreach net [list $shift_net [$block findNet $load] $reset_net] {
  puts $changes "[$net getName]\ttapped"
}
close $changes

# spares used
set list_file [open $edit_dir/spares_used.tsv w]
puts $list_file "cell\tmaster\tuse"
foreach {inst use} [list $flop "sequence register" $true_inverter "true output" $toggle "toggle" \
  $next "next state with reset" $header_gate "bit 23 of the header word"] {
  puts $list_file "[$inst getName]\t[[$inst getMaster] getName]\t$use"
}
if {!$reset_active_high} {
  puts $list_file "[$reset_inverter getName]\t[[$reset_inverter getMaster] getName]\treset polarity"
}
close $list_file

# routing layers of the design
# The DEF carries no routing layers of the design, which the hand-off abstract reads, so the final stage
# sets them again from this list.
set list_file [open $edit_dir/routing_layers.tsv w]
puts $list_file "setting\tlevel"
foreach setting {MinRoutingLayer MaxRoutingLayer MinLayerForClock MaxLayerForClock} {
  puts $list_file "$setting\t[$block get$setting]"
}
close $list_file

# dont_touch is not part of the DEF, so the final stage sets it again from this list.
set list_file [open $edit_dir/dont_touch.tsv w]
puts $list_file "kind\tname"
foreach inst [$block getInsts] {
  if {[$inst isDoNotTouch]} {
    puts $list_file "cell\t[$inst getName]"
  }
}
foreach net [$block getNets] {
  if {[$net isDoNotTouch]} {
    puts $list_file "net\t[$net getName]"
  }
}
close $list_file

write_db $edit_dir/$top.odb
write_def $edit_dir/$top.def
puts "metal edit: [llength $used] spare cells used"
