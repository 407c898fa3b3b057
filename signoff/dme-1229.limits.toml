# Spritsail-DME specification limits, 1228.8 MHz grade

kind = "block"
kit = "asap7"
# planned size after trial synthesis at LANE_COUNT 6, about 100,000 synthesized cells
cells = 100000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeregfile_128x64 = 1.6
macro_mw.fakeram7_256x32 = 0.7

# clocks
[[timing.clock]]
name = ["clk_ref"]
modes = ["func"]
period_ns = 0.8138
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = ["clk_div2"]
modes = ["func"]
period_ns = 1.6276
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = ["clk_div4"]
modes = ["func"]
period_ns = 3.2552
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = ["scan_clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

# any other clock, in any mode
[[timing.clock]]
name = ["*"]
uncertainty_ns = [0.008, 0.027]

# port budgets, as a share of the clk_ref period
[[timing.port]]
name = ["smp_*"]
modes = ["func"]
input_pct = [0, 45]

[[timing.port]]
name = ["msg_*"]
modes = ["func"]
input_pct = [0, 50]
output_pct = [0, 50]

[[timing.port]]
name = ["ed_flag*"]
modes = ["func"]
output_pct = [0, 55]

# ed flags leave across the modem
[[timing.port]]
name = ["ed_flag*"]
load_ff = 10

# scan ports, and every port in shift
[[timing.port]]
name = ["*"]
input_pct = [0, 40]
output_pct = [0, 40]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4

# pool throughput from the workload run
[[goal]]
figure = "bench_taps_per_lane_cycle"
min = 15.8

# outline fixed at RTL freeze: 198.342 x 198.450 um die at 56% starting utilization
[[goal]]
figure = "die_area_um2"
max = 39362
