source [file join [file dirname [info script]] setup.tcl]
read_stage floorplan

set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [$block findNet $::env(SCAN_ENABLE_PORT)]
if {$scan_enable eq "NULL"} {
  error "no net on port $::env(SCAN_ENABLE_PORT)"
}

# scan flop swap
# The scan twin has the pins of the plain flop and SE and SI as well, so each flop is rebuilt under its
# own name. SE goes to scan_en. SI takes the flop's own output until the chains are stitched after global
# placement, which keeps new long nets out of the placement.
set swapped 0
foreach {plain scan} $::env(SCAN_FLOP_MAP) {
  set scan_master [$db findMaster $scan]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $plain} {
      continue
    }
    set name [$inst getName]
    set nets {}
    foreach pin {CLK D QN} {
      dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    if {[dict get $nets QN] eq "NULL"} {
      dict set nets QN [odb::dbNet_create $block "${name}_scan_output"]
    }
    odb::dbInst_destroy $inst
    set flop [odb::dbInst_create $block $scan_master $name]
    dict for {pin net} $nets {
      [$flop findITerm $pin] connect $net
    }
    [$flop findITerm SE] connect $scan_enable
    [$flop findITerm SI] connect [dict get $nets QN]
    incr swapped
  }
}
puts "scan flops swapped in: $swapped"

# scan muxes of the synchronizer
# No scan flop has an asynchronous clear, so each flop of the reset synchronizer keeps its cell and gets
# a mux in front of D, built from an and-or gate and one shared inverter of scan_en.
set mux_master [$db findMaster $::env(SCAN_MUX_CELL)]
set inverter_master [$db findMaster $::env(SCAN_INVERTER_CELL)]
set scan_enable_inverse {}
set muxed 0
foreach inst [$block getInsts] {
  if {![string match $::env(ASYNC_FLOP_PATTERN) [[$inst getMaster] getName]]} {
    continue
  }
  if {$scan_enable_inverse eq {}} {
    set scan_enable_inverse [odb::dbNet_create $block scan_enable_inverse]
    set inverter [odb::dbInst_create $block $inverter_master scan_enable_inverter]
    [$inverter findITerm A] connect $scan_enable
    [$inverter findITerm Y] connect $scan_enable_inverse
  }
  set name [$inst getName]
  set data [$inst findITerm D]
  set function_net [$data getNet]
  set mux_net [odb::dbNet_create $block "${name}_scan_data"]
  set mux [odb::dbInst_create $block $mux_master "${name}_scan_mux"]
  $data disconnect
  $data connect $mux_net
  [$mux findITerm Y] connect $mux_net
  [$mux findITerm A1] connect $function_net
  [$mux findITerm A2] connect $scan_enable_inverse
  [$mux findITerm B1] connect [[$inst findITerm QN] getNet]
  [$mux findITerm B2] connect $scan_enable
  incr muxed
}
puts "synchronizer flops given a scan mux: $muxed"

global_connect
source $flow_dir/check_supply.tcl

write_stage scan
