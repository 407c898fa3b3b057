set mode $::env(HANDOFF_MODE)
set corner $::env(HANDOFF_CORNER)
set top $::env(DESIGN_TOP)
set final_dir $::env(BUILD_DIR)/$::env(LAYOUT_STAGE)
set handoff_dir $::env(HANDOFF_DIR)
set work_dir $::env(HANDOFF_WORK_DIR)
set root [file dirname [file dirname [file normalize [info script]]]]
set source_sdc constraints/dme_$mode.sdc

# one corner, one mode
set library_folder [file dirname [lindex $::env(LIB_FILES) 0]]
set libraries $::env(LIB_FILES)
if {"$library_folder/asap7sc7p5t_INVBUF_SLVT_SS_nldm_220122.lib.gz" ni $libraries} {
  lappend libraries $library_folder/asap7sc7p5t_INVBUF_SLVT_SS_nldm_220122.lib.gz
}
foreach lib $libraries {
  read_liberty [string map [list _SS_ _${corner}_] $lib]
}
read_db $final_dir/$top.odb
read_spef $final_dir/$top.spef
set ::clock_tree_built 1
read_sdc $root/$source_sdc

proc read_lines {path} {
  set file [open $path]
  set text [read $file]
  close $file
  return [split [string trimright $text \n] \n]
}

proc write_lines {path lines} {
  set file [open $path w]
  puts $file [join $lines \n]
  close $file
}

# Command names of an SDC, continued lines joined.
proc command_names {lines} {
  set names {}
  set command ""
  foreach line $lines {
    append command " " [string trim $line]
    if {[string index $command end] eq "\\"} {
      set command [string range $command 0 end-1]
      continue
    }
    set command [string trim $command]
    if {$command ne "" && [string index $command 0] ne "#"} {
      dict set names [lindex [split $command] 0] 1
    }
    set command ""
  }
  return [dict keys $names]
}

# resolved constraints
# The sign-off helper gives each port budget a reference register, the one nearest the mean clock
# arrival at this corner, so the resolved file is written once a corner.
write_sdc -digits 4 $work_dir/written_${mode}_$corner.sdc
set written [read_lines $work_dir/written_${mode}_$corner.sdc]
set references {}
foreach line $written {
  if {[regexp {^set_(input|output)_delay .*-clock \[get_clocks \{(\S+)\}\].*-reference_pin \[get_pins \{(\S+)\}\]} $line -> kind clock pin]} {
    dict set references $pin $clock
  }
}
if {![dict size $references]} {
  error "the written constraints of $mode at $corner have no reference register"
}

# Commands of the source that the written file lacks, beside the helper and the Tcl variables.
set missing {}
foreach name [command_names [read_lines $root/$source_sdc]] {
  if {$name ni [command_names $written] && $name ni {set source set_units}} {
    lappend missing $name
  }
}
set left_out "the source of the sign-off helper, whose at_mean_arrival gave the -reference_pin of each port delay; the Tcl variables, written as their values; the comments"
if {[llength $missing]} {
  append left_out "; also [join $missing {, }]"
  puts "warning: the written constraints lack [join $missing {, }]"
}

set header [list \
  "# $top, mode $mode, corner $corner: $source_sdc as sign-off reads it, resolved on the final layout and its extraction" \
  "# Port budgets count from the clock arrival at [join [dict keys $references] {, }], the register nearest the mean arrival at this corner." \
  "# Left out: $left_out." \
  "set_units -time ps -capacitance fF"]
write_lines $handoff_dir/${top}_${mode}_$corner.sdc [concat $header $written]

# arrival of each reference register's clock
# Rising edge, early and late, as report_arrival gives it.
set arrivals {}
dict for {pin clock} $references {
  with_output_to_variable text {report_arrival -digits 4 [get_pins $pin]}
  if {![regexp "\\($clock \\^\\) r (\\S+):(\\S+)" $text -> early late] || ![string is double $early] || ![string is double $late]} {
    error "no rising arrival of $clock at $pin"
  }
  dict set arrivals $pin [list $early $late]
  puts [format "reference %s clock %s early %.1f ps late %.1f ps" $pin $clock $early $late]
}

# context of the block
# The top cannot name a register inside the block, so each port delay takes its reference register's
# arrival into its value. A late input and an early input count from the late and the early arrival,
# as the timer takes them; an output's setup counts from the early arrival and its hold from the late.
set context {}
set top_context {}
set generated {}
foreach line $written {
  if {[regexp {^create_generated_clock -name (\S+)} $line -> name]} {
    lappend generated $name
  }
}
foreach line $written {
  if {[regexp {^(set_(input|output)_delay) (\S+) (.*) -reference_pin \[get_pins \{(\S+)\}\] (.*)$} $line -> command kind value middle pin rest]} {
    lassign [dict get $arrivals $pin] early late
    set side [expr {[string match "*-max*" $middle] ? "max" : "min"}]
    if {$kind eq "input"} {
      set value [expr {$value + ($side eq "max" ? $late : $early)}]
    } else {
      set value [expr {$value - ($side eq "max" ? $early : $late)}]
    }
    set line [format "%s %.4f %s %s" $command $value $middle $rest]
  }
  lappend context $line

  # Inner pins and library cells, and the clocks generated inside, exist only in the netlist.
  set inner [regexp {get_pins|get_lib_cells|^current_design} $line]
  foreach name $generated {
    if {[regexp "(^|\[ {\])${name}(\[ }\]|\$)" $line]} {
      set inner 1
    }
  }
  if {!$inner} {
    lappend top_context $line
  }
}
set note "# $top, mode $mode, corner $corner: the port context of ${top}_${mode}_$corner.sdc, each port delay counted from the clock port"
write_lines $work_dir/netlist_context_${mode}_$corner.sdc [concat [list $note "set_units -time ps -capacitance fF"] $context]
write_lines $work_dir/top_context_${mode}_$corner.sdc [concat [list "$note, without what names the inside of the block" \
  "set_units -time ps -capacitance fF"] $top_context]
puts "constraints $mode $corner: [llength $written] lines written, [dict size $references] reference register, left out: $left_out"
