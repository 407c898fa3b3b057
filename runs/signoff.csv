name,figure,value
dme,bench_cycles,127738
dme,bench_taps_per_lane_cycle,15.92
dme,bench_taps_per_lane_cycle_one_carrier,15.687
dme,bench_taps_per_lane_cycle_one_carrier_steady,16.023
dme,bench_taps_per_lane_cycle_two_carriers,15.851
dme,bench_taps_per_lane_cycle_two_carriers_steady,16.012
dme,cell_area_um2,19422.8
dme,core_area_um2,38508.6
dme,die_area_um2,39361
dme,excepted_endpoints,4
dme,exceptions,6
dme,hold_slack_ns,0.004111
dme,max_delays_ns,0.9042
dme,period_ns,0.9042
dme,power_mw,141.82
dme,setup_slack_ns,0.103629
dme,synth_cells,103780
dme,timed_endpoints,116107
dme,wire_length_um,864209
dme-1229,bench_cycles,127738
dme-1229,bench_taps_per_lane_cycle,15.92
dme-1229,bench_taps_per_lane_cycle_one_carrier,15.687
dme-1229,bench_taps_per_lane_cycle_one_carrier_steady,16.023
dme-1229,bench_taps_per_lane_cycle_two_carriers,15.851
dme-1229,bench_taps_per_lane_cycle_two_carriers_steady,16.012
dme-1229,cell_area_um2,19392.8
dme-1229,core_area_um2,38508.6
dme-1229,die_area_um2,39361
dme-1229,excepted_endpoints,4
dme-1229,exceptions,6
dme-1229,hold_slack_ns,0.005114
dme-1229,max_delays_ns,0.8138
dme-1229,period_ns,0.8138
dme-1229,power_mw,155.512
dme-1229,setup_slack_ns,0.090258
dme-1229,synth_cells,103834
dme-1229,timed_endpoints,116107
dme-1229,wire_length_um,879675
dme-eco,bench_cycles,127738
dme-eco,bench_taps_per_lane_cycle,15.92
dme-eco,bench_taps_per_lane_cycle_one_carrier,15.687
dme-eco,bench_taps_per_lane_cycle_one_carrier_steady,16.023
dme-eco,bench_taps_per_lane_cycle_two_carriers,15.851
dme-eco,bench_taps_per_lane_cycle_two_carriers_steady,16.012
dme-eco,cell_area_um2,19735.6
dme-eco,core_area_um2,38508.6
dme-eco,die_area_um2,39361
dme-eco,excepted_endpoints,4
dme-eco,exceptions,6
dme-eco,hold_slack_ns,0.004676
dme-eco,max_delays_ns,0.9042
dme-eco,period_ns,0.9042
dme-eco,power_mw,142.996
dme-eco,setup_slack_ns,0.061691
dme-eco,synth_cells,100670
dme-eco,timed_endpoints,116105
dme-eco,wire_length_um,869265
