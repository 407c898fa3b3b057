source [file join [file dirname [info script]] .. flow setup.tcl]
read_db $::env(BUILD_DIR)/final/$top.odb
source $::env(BUILD_DIR)/patch_insert/edits.tcl
set block [ord::get_db_block]
set db [ord::get_db]

# nets of the database
# A port is read behind its input buffer, as the frozen logic reads it.
proc port_net {name} {
  set bterm [$::block findBTerm $name]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    error "no net on port $name"
  }
  set net [$bterm getNet]
  set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  if {[llength $loads] == 1} {
    set buffer [[lindex $loads 0] getInst]
    if {[string match BUF* [[$buffer getMaster] getName]]} {
      return [[$buffer findITerm Y] getNet]
    }
  }
  return $net
}

proc eco_net {reference} {
  lassign $reference kind name pin
  switch $kind {
    new {
      set net [$::block findNet eco_$name]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block eco_$name]
      }
      return $net
    }
    port {
      return [port_net $name]
    }
    pin {
      set inst [$::block findInst $name]
      if {$inst eq "NULL"} {
        error "no cell $name in the database"
      }
      set iterm [$inst findITerm $pin]
      if {$iterm eq "NULL"} {
        error "no pin $pin on $name"
      }
      if {[$iterm getNet] eq "NULL"} {
        set net [odb::dbNet_create $::block eco_[$inst getId]_$pin]
        if {$net eq "NULL"} {
          error "no net made for $name/$pin"
        }
        $iterm connect $net
      }
      return [$iterm getNet]
    }
  }
  error "unknown net reference $reference"
}

# added registers
# Each takes its scan twin, as the frozen flops did, with SE on scan_en and SI on its own output until it
# joins a chain. The clock is connected once the register is placed.
set scan_map [dict create {*}$::env(SCAN_FLOP_MAP)]
set scan_enable [$block findNet $::env(SCAN_ENABLE_PORT)]
set added {}
foreach entry $eco_added_registers {
  lassign $entry name master
  if {![dict exists $scan_map $master]} {
    error "no scan twin for $master of $name"
  }
  set flop [odb::dbInst_create $block [$db findMaster [dict get $scan_map $master]] $name]
  [$flop findITerm SE] connect $scan_enable
  lappend added $name
}

# copied gates
foreach entry $eco_cells {
  lassign $entry name master
  set cell_master [$db findMaster $master]
  if {$cell_master eq "NULL"} {
    error "no cell $master"
  }
  odb::dbInst_create $block $cell_master eco_$name
}

# connections
# A changed register leaves its old data net, which is swept below with the gates that only it read.
set changed $eco_changed_registers
set loose {}
foreach entry $eco_connections {
  lassign $entry name pin reference
  if {$name in $added || $name in $changed} {
    set inst [$block findInst $name]
  } else {
    set inst [$block findInst eco_$name]
  }
  if {$inst eq "NULL"} {
    error "no cell for $name"
  }
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "no pin $pin on [$inst getName]"
  }
  if {[lindex $reference 0] eq "pin" && [lindex $reference 1] eq $name && [lindex $reference 2] eq $pin} {
    eco_net $reference
    continue
  }
  if {[$iterm getNet] ne "NULL"} {
    lappend loose [$iterm getNet]
    $iterm disconnect
  }
  $iterm connect [eco_net $reference]
}
foreach name $added {
  set flop [$block findInst $name]
  [$flop findITerm SI] connect [[$flop findITerm QN] getNet]
}
puts "patch: [llength $added] registers added, [llength $eco_cells] gates copied, [llength $changed] registers reconnected"

# dead gates
# Only logic goes: registers, memories, clock cells and port buffers are never swept.
proc sweepable {inst} {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} {
    return 0
  }
  set name [$master getName]
  if {[string match *DFF* $name] || [string match SDF* $name] || [string match ICG* $name]} {
    return 0
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
      return 0
    }
  }
  return 1
}

proc unloaded {net} {
  if {[llength [$net getBTerms]] > 0} {
    return 0
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return 0
    }
  }
  return 1
}

set removed {}
set queue [lmap net $loose {$net getName}]
set touched $queue
while {[llength $queue] > 0} {
  set net [$block findNet [lindex $queue 0]]
  set queue [lrange $queue 1 end]
  if {$net eq "NULL" || [$net isSpecial] || ![unloaded $net]} {
    continue
  }
  set drivers [lmap iterm [$net getITerms] {expr {[$iterm isOutputSignal] ? [$iterm getInst] : [continue]}}]
  foreach inst $drivers {
    if {![sweepable $inst]} {
      continue
    }
    set outputs_free 1
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && ![unloaded [$iterm getNet]]} {
        set outputs_free 0
      }
    }
    if {!$outputs_free} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set input [$iterm getNet]
      if {$input ne "NULL" && [$iterm isInputSignal] && ![$input isSpecial]} {
        lappend queue [$input getName]
        lappend touched [$input getName]
      }
    }
    lappend removed [$inst getName]
    odb::dbInst_destroy $inst
  }
  if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
  }
}

# Nets of release 1.1 that lost a pin keep wires to it, so the route stage lays them again.
set touched [lmap name [lsort -unique $touched] {expr {[$block findNet $name] eq "NULL" ? [continue] : $name}}]
set file [open $::env(BUILD_DIR)/patch_insert/touched.txt w]
puts $file [join $touched \n]
close $file

set file [open $::env(BUILD_DIR)/patch_insert/removed.txt w]
puts $file [join [lsort $removed] \n]
close $file
puts "patch: [llength $removed] dead gates removed"

# A net left without a driver means a reference the copy did not resolve.
set undriven 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [llength [$net getBTerms]] > 0} {
    continue
  }
  set has_driver 0
  set has_load 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set has_driver 1
    } elseif {[$iterm isInputSignal]} {
      set has_load 1
    }
  }
  if {$has_load && !$has_driver} {
    puts "undriven net [$net getName]"
    incr undriven
  }
}
if {$undriven > 0} {
  error "$undriven nets have loads and no driver"
}

global_connect
write_stage patch_insert
