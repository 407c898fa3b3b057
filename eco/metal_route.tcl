set top $::env(DESIGN_TOP)
set edit_dir $::env(BUILD_DIR)/metal_edit
set route_dir $::env(BUILD_DIR)/metal_route
file mkdir $route_dir

# scratch session from the DEF
# The router would move neighbours of the changed nets and the clock trunks, whatever their wire type.
# This session holds every other net as a special net with its shapes, routes the changed nets alone
# and is never saved; their wires go back into the edited database by the next stage.
foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
read_lef $::env(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef
read_def $edit_dir/$top.def
set block [ord::get_db_block]

set changes {}
set file [open $edit_dir/changed_nets.tsv]
gets $file
while {[gets $file line] >= 0} {
  lassign [split $line \t] name change
  dict set changes $name $change
}
close $file

proc held_layer {layer} {
  return [expr {[$layer getRoutingLevel] > 4 || [$layer getType] eq "CUT" && [[$layer getLowerLayer] getRoutingLevel] >= 4}]
}

# A net's shapes as text, one line each: layer and box for wires, via and origin for vias.
proc shapes_of {net} {
  set lines {}
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return $lines
  }
  set iterator [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  $iterator begin $wire
  while {[$iterator next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      set box [$via getBBox]
      lappend lines "[$via getName] [expr {[$shape xMin] - [$box xMin]}] [expr {[$shape yMin] - [$box yMin]}]"
    } else {
      lappend lines "[[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]"
    }
  }
  return $lines
}

proc held_shapes {net} {
  set tech [[ord::get_db] getTech]
  set held {}
  foreach line [shapes_of $net] {
    set name [lindex $line 0]
    set via [$tech findVia $name]
    if {$via ne "NULL"} {
      set high [expr {[held_layer [$via getTopLayer]]}]
    } else {
      set high [held_layer [$tech findLayer $name]]
    }
    if {$high} {
      lappend held $line
    }
  }
  return [lsort $held]
}

# held nets
# Each wire box and via of an unchanged net becomes a box of a special wire of that net.
set tech [[ord::get_db] getTech]
set held 0
set boxes 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $changes [$net getName]]} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set special [odb::dbSWire_create $net ROUTED]
    foreach line [shapes_of $net] {
      set via [$tech findVia [lindex $line 0]]
      if {$via ne "NULL"} {
        odb::dbSBox_create $special $via [lindex $line 1] [lindex $line 2] NONE
      } else {
        lassign $line layer x1 y1 x2 y2
        odb::dbSBox_create $special [$tech findLayer $layer] $x1 $y1 $x2 $y2 NONE
      }
      incr boxes
    }
    odb::dbWire_destroy $wire
  }
  $net setSpecial
  incr held
}
puts "metal route: $held nets held as special nets with $boxes boxes"

# changed nets
# New nets and nets that lost a pin are routed whole on M2 to M4, with M1 for the ways into pins. A tapped
# net keeps its wires, which the router loads as sound, and gets the branch to its new pins.
set before {}
foreach name [dict keys $changes] {
  set net [$block findNet $name]
  dict set before $name [held_shapes $net]
}
set_routing_layers -signal M2-M7
set_net_routing -layers M2-M4 [get_nets [dict keys $changes]]
global_route -verbose
detailed_route -output_drc $route_dir/drc.rpt -verbose 1

# held layers of the changed nets
set moved 0
dict for {name change} $changes {
  set net [$block findNet $name]
  set after [held_shapes $net]
  if {$after ne [dict get $before $name]} {
    puts "metal route: $name ($change) changed on the held layers: [llength [dict get $before $name]] boxes before, [llength $after] after"
    incr moved
  }
  set count [llength [shapes_of $net]]
  puts "metal route: $name ($change) $count boxes"
}

# wires of the changed nets
set file [open $route_dir/wires.txt w]
dict for {name change} $changes {
  puts $file "net $name"
  foreach line [shapes_of [$block findNet $name]] {
    puts $file $line
  }
}
close $file
write_def $route_dir/scratch.def
if {$moved} {
  error "metal route: $moved changed nets moved on layers above V3"
}
