# port buffers
# The place stage holds each port's buffer and net with dont_touch, so that no repair takes the buffer out
# or pads the port's own net. This step resizes each buffer whose worst path keeps less setup slack than
# the floor of the power recovery, to the size that gives that path most slack at the slow corner, and
# holds it again. A buffer keeps its place beside its pin, and the legalization after it moves it a few
# sites at most.
set port_buffer_sizes {BUFx2 BUFx3 BUFx4 BUFx4f BUFx5 BUFx6f BUFx8 BUFx10 BUFx12f}
set port_buffer_report [open $::env(BUILD_DIR)/route/port_buffers.txt w]

proc port_path_slack {inst} {
  set paths [find_timing_paths -through [get_pins [$inst getName]/Y] -path_delay max -group_path_count 1 \
    -sort_by_slack]
  if {![llength $paths]} {
    return ""
  }
  return [get_property [lindex $paths 0] slack]
}

set resized 0
foreach bterm [[ord::get_db_block] getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || ![$net isDoNotTouch] || [llength [$net getITerms]] != 1} {
    continue
  }
  set inst [[lindex [$net getITerms] 0] getInst]
  set first [[$inst getMaster] getName]
  if {![string match BUF* $first] || ![$inst isDoNotTouch]} {
    continue
  }
  set before [port_path_slack $inst]
  if {$before eq "" || $before >= $::env(SETUP_FLOOR)} {
    continue
  }

  # sizes tried in turn
  $inst setDoNotTouch 0
  set best $first
  set best_slack $before
  foreach size $port_buffer_sizes {
    set master ${size}_ASAP7_75t_L
    if {$master eq $first} {
      continue
    }
    replace_cell [get_cells [$inst getName]] $master
    set slack [port_path_slack $inst]
    if {$slack ne "" && $slack > $best_slack + 0.5} {
      set best $master
      set best_slack $slack
    }
  }
  replace_cell [get_cells [$inst getName]] $best
  $inst setDoNotTouch 1
  if {$best ne $first} {
    incr resized
  }
  puts $port_buffer_report [format "%-24s %-20s %-20s %8.1f %8.1f" [$bterm getName] $first $best $before $best_slack]
}
close $port_buffer_report
puts "port buffers resized: $resized"
