# constraint coverage
# Stop on an unconstrained endpoint, an output without a delay, an unclocked register, a loop or a
# generated clock cut off from its master. Two clocks on one register are expected behind the root mux,
# and rst_n is bounded by a maximum delay in place of an input delay.
sta::redirect_string_begin
check_setup -verbose -no_output_delay -no_clock -unconstrained_endpoints -loops -generated_clocks
set findings [sta::redirect_string_end]
if {[string trim $findings] ne ""} {
  puts $findings
  error "the constraints leave parts of the design untimed"
}
puts "constraint coverage: clean"
