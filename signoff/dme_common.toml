# runs at about 114,000 cells and 20 memories take longer than the stock time-outs
patience = 2

# The divided clocks rise with clk_ref on every second and fourth edge, and every path between the three is
# timed with one clk_ref period, so they form one synchronous domain for the crossing search.
related_clocks = [["clk_ref", "clk_div2", "clk_div4"]]

# reference writes against running jobs
# The second bench writes a cell's reference word while its SSS candidate jobs run, at 128 consecutive delays
# for two words, and checks that each job used the whole old or the whole new word. The last run is short.
[[extra_bench]]
top = "dme_reference_tb"
files = ["tb/models/fakeregfile_128x64.v", "tb/models/fakeram7_256x32.v", "tb/models/synchronizer_flop.sv",
         "tests/reference/dme_reference_tb.sv"]
plusargs = [
  "+cell=0 +word=0 +first=816 +trials=64 +seed=1",
  "+cell=0 +word=0 +first=880 +trials=64 +seed=2",
  "+cell=31 +word=7 +first=928 +trials=64 +seed=3",
  "+cell=31 +word=7 +first=992 +trials=64 +seed=4",
  "+cell=13 +word=3 +first=850 +trials=4 +group=4 +seed=5",
]

# align packet
# The third bench sends align packets from the interface specification alone and checks each restart
# edge from the ports: in each clk_div4 phase, masks, pairs, neighbours in the queue and the RSSI
# windows, the first edge after reset, behind a sweep and a stalled report, and through the workload.
[[extra_bench]]
top = "dme_align_tb"
files = ["tb/models/fakeregfile_128x64.v", "tb/models/fakeram7_256x32.v", "tb/models/synchronizer_flop.sv",
         "model/dme_model.sv", "tests/align/dme_align_tb.sv"]
plusargs = ["+test=phases", "+test=masks", "+test=pairs", "+test=neighbours", "+test=first_edge",
            "+test=queued", "+test=workload"]

# report sequence bit
# The fourth bench sends reports of every kind and an unknown kind from the interface specification alone,
# back to back behind a stalled outbound channel, around counters clears and through resets in mid-run,
# and checks every header in full.
[[extra_bench]]
top = "dme_sequence_tb"
files = ["tb/models/fakeregfile_128x64.v", "tb/models/fakeram7_256x32.v", "tb/models/synchronizer_flop.sv",
         "tests/sequence/dme_sequence_tb.sv"]
plusargs = ["+test=kinds", "+test=stalled", "+test=clear", "+test=reset"]

# one free lane
# The fifth bench stages a PSS span behind five candidate or sweep jobs and checks its peak, the stop and msg_in_ready.
[[extra_bench]]
top = "dme_lanes_tb"
files = ["tb/models/fakeregfile_128x64.v", "tb/models/fakeram7_256x32.v", "tb/models/synchronizer_flop.sv",
         "tests/lanes/dme_lanes_tb.sv"]
plusargs = ["+test=candidates", "+test=sweep"]

# memories
[[macro]]
name = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.v"]

[[macro]]
name = "fakeram7_256x32"
model = ["tb/models/fakeram7_256x32.v"]

# reset
[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "rst_n is asserted asynchronously and released through the two-flop reset synchronizer on clk_ref"

# scan
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops are swapped for scan flops after the floorplan and the 16 chains are stitched by location after global placement"

# supply bumps
# Both rails share four rows of 16 um pads 50 um apart and alternate every 25 um along each row, the order
# flipping from row to row. Each pad feeds five points on every M9 strap of its rail beneath it.
# written by scripts/bump_sources.py from the final DEF
[power]
sources.VDD = [
    ["M9", 6.21, 18.22], ["M9", 6.21, 21.22], ["M9", 6.21, 24.22], ["M9", 6.21, 27.22], ["M9", 6.21, 30.22],
    ["M9", 12.46, 18.22], ["M9", 12.46, 21.22], ["M9", 12.46, 24.22], ["M9", 12.46, 27.22], ["M9", 12.46, 30.22],
    ["M9", 18.70, 18.22], ["M9", 18.70, 21.22], ["M9", 18.70, 24.22], ["M9", 18.70, 27.22], ["M9", 18.70, 30.22],
    ["M9", 56.20, 18.22], ["M9", 56.20, 21.22], ["M9", 56.20, 24.22], ["M9", 56.20, 27.22], ["M9", 56.20, 30.22],
    ["M9", 62.45, 18.22], ["M9", 62.45, 21.22], ["M9", 62.45, 24.22], ["M9", 62.45, 27.22], ["M9", 62.45, 30.22],
    ["M9", 68.70, 18.22], ["M9", 68.70, 21.22], ["M9", 68.70, 24.22], ["M9", 68.70, 27.22], ["M9", 68.70, 30.22],
    ["M9", 106.20, 18.22], ["M9", 106.20, 21.22], ["M9", 106.20, 24.22], ["M9", 106.20, 27.22], ["M9", 106.20, 30.22],
    ["M9", 112.45, 18.22], ["M9", 112.45, 21.22], ["M9", 112.45, 24.22], ["M9", 112.45, 27.22], ["M9", 112.45, 30.22],
    ["M9", 118.70, 18.22], ["M9", 118.70, 21.22], ["M9", 118.70, 24.22], ["M9", 118.70, 27.22], ["M9", 118.70, 30.22],
    ["M9", 156.21, 18.22], ["M9", 156.21, 21.22], ["M9", 156.21, 24.22], ["M9", 156.21, 27.22], ["M9", 156.21, 30.22],
    ["M9", 162.46, 18.22], ["M9", 162.46, 21.22], ["M9", 162.46, 24.22], ["M9", 162.46, 27.22], ["M9", 162.46, 30.22],
    ["M9", 168.71, 18.22], ["M9", 168.71, 21.22], ["M9", 168.71, 24.22], ["M9", 168.71, 27.22], ["M9", 168.71, 30.22],
    ["M9", 31.20, 68.22], ["M9", 31.20, 71.22], ["M9", 31.20, 74.22], ["M9", 31.20, 77.22], ["M9", 31.20, 80.22],
    ["M9", 37.45, 68.22], ["M9", 37.45, 71.22], ["M9", 37.45, 74.22], ["M9", 37.45, 77.22], ["M9", 37.45, 80.22],
    ["M9", 43.70, 68.22], ["M9", 43.70, 71.22], ["M9", 43.70, 74.22], ["M9", 43.70, 77.22], ["M9", 43.70, 80.22],
    ["M9", 81.20, 68.22], ["M9", 81.20, 71.22], ["M9", 81.20, 74.22], ["M9", 81.20, 77.22], ["M9", 81.20, 80.22],
    ["M9", 87.45, 68.22], ["M9", 87.45, 71.22], ["M9", 87.45, 74.22], ["M9", 87.45, 77.22], ["M9", 87.45, 80.22],
    ["M9", 93.70, 68.22], ["M9", 93.70, 71.22], ["M9", 93.70, 74.22], ["M9", 93.70, 77.22], ["M9", 93.70, 80.22],
    ["M9", 131.21, 68.22], ["M9", 131.21, 71.22], ["M9", 131.21, 74.22], ["M9", 131.21, 77.22], ["M9", 131.21, 80.22],
    ["M9", 137.46, 68.22], ["M9", 137.46, 71.22], ["M9", 137.46, 74.22], ["M9", 137.46, 77.22], ["M9", 137.46, 80.22],
    ["M9", 143.71, 68.22], ["M9", 143.71, 71.22], ["M9", 143.71, 74.22], ["M9", 143.71, 77.22], ["M9", 143.71, 80.22],
    ["M9", 181.21, 68.22], ["M9", 181.21, 71.22], ["M9", 181.21, 74.22], ["M9", 181.21, 77.22], ["M9", 181.21, 80.22],
    ["M9", 187.46, 68.22], ["M9", 187.46, 71.22], ["M9", 187.46, 74.22], ["M9", 187.46, 77.22], ["M9", 187.46, 80.22],
    ["M9", 193.71, 68.22], ["M9", 193.71, 71.22], ["M9", 193.71, 74.22], ["M9", 193.71, 77.22], ["M9", 193.71, 80.22],
    ["M9", 6.21, 118.22], ["M9", 6.21, 121.22], ["M9", 6.21, 124.22], ["M9", 6.21, 127.22], ["M9", 6.21, 130.22],
    ["M9", 12.46, 118.22], ["M9", 12.46, 121.22], ["M9", 12.46, 124.22], ["M9", 12.46, 127.22], ["M9", 12.46, 130.22],
    ["M9", 18.70, 118.22], ["M9", 18.70, 121.22], ["M9", 18.70, 124.22], ["M9", 18.70, 127.22], ["M9", 18.70, 130.22],
    ["M9", 56.20, 118.22], ["M9", 56.20, 121.22], ["M9", 56.20, 124.22], ["M9", 56.20, 127.22], ["M9", 56.20, 130.22],
    ["M9", 62.45, 118.22], ["M9", 62.45, 121.22], ["M9", 62.45, 124.22], ["M9", 62.45, 127.22], ["M9", 62.45, 130.22],
    ["M9", 68.70, 118.22], ["M9", 68.70, 121.22], ["M9", 68.70, 124.22], ["M9", 68.70, 127.22], ["M9", 68.70, 130.22],
    ["M9", 106.20, 118.22], ["M9", 106.20, 121.22], ["M9", 106.20, 124.22], ["M9", 106.20, 127.22], ["M9", 106.20, 130.22],
    ["M9", 112.45, 118.22], ["M9", 112.45, 121.22], ["M9", 112.45, 124.22], ["M9", 112.45, 127.22], ["M9", 112.45, 130.22],
    ["M9", 118.70, 118.22], ["M9", 118.70, 121.22], ["M9", 118.70, 124.22], ["M9", 118.70, 127.22], ["M9", 118.70, 130.22],
    ["M9", 156.21, 118.22], ["M9", 156.21, 121.22], ["M9", 156.21, 124.22], ["M9", 156.21, 127.22], ["M9", 156.21, 130.22],
    ["M9", 162.46, 118.22], ["M9", 162.46, 121.22], ["M9", 162.46, 124.22], ["M9", 162.46, 127.22], ["M9", 162.46, 130.22],
    ["M9", 168.71, 118.22], ["M9", 168.71, 121.22], ["M9", 168.71, 124.22], ["M9", 168.71, 127.22], ["M9", 168.71, 130.22],
    ["M9", 31.20, 168.22], ["M9", 31.20, 171.22], ["M9", 31.20, 174.22], ["M9", 31.20, 177.22], ["M9", 31.20, 180.22],
    ["M9", 37.45, 168.22], ["M9", 37.45, 171.22], ["M9", 37.45, 174.22], ["M9", 37.45, 177.22], ["M9", 37.45, 180.22],
    ["M9", 43.70, 168.22], ["M9", 43.70, 171.22], ["M9", 43.70, 174.22], ["M9", 43.70, 177.22], ["M9", 43.70, 180.22],
    ["M9", 81.20, 168.22], ["M9", 81.20, 171.22], ["M9", 81.20, 174.22], ["M9", 81.20, 177.22], ["M9", 81.20, 180.22],
    ["M9", 87.45, 168.22], ["M9", 87.45, 171.22], ["M9", 87.45, 174.22], ["M9", 87.45, 177.22], ["M9", 87.45, 180.22],
    ["M9", 93.70, 168.22], ["M9", 93.70, 171.22], ["M9", 93.70, 174.22], ["M9", 93.70, 177.22], ["M9", 93.70, 180.22],
    ["M9", 131.21, 168.22], ["M9", 131.21, 171.22], ["M9", 131.21, 174.22], ["M9", 131.21, 177.22], ["M9", 131.21, 180.22],
    ["M9", 137.46, 168.22], ["M9", 137.46, 171.22], ["M9", 137.46, 174.22], ["M9", 137.46, 177.22], ["M9", 137.46, 180.22],
    ["M9", 143.71, 168.22], ["M9", 143.71, 171.22], ["M9", 143.71, 174.22], ["M9", 143.71, 177.22], ["M9", 143.71, 180.22],
    ["M9", 181.21, 168.22], ["M9", 181.21, 171.22], ["M9", 181.21, 174.22], ["M9", 181.21, 177.22], ["M9", 181.21, 180.22],
    ["M9", 187.46, 168.22], ["M9", 187.46, 171.22], ["M9", 187.46, 174.22], ["M9", 187.46, 177.22], ["M9", 187.46, 180.22],
    ["M9", 193.71, 168.22], ["M9", 193.71, 171.22], ["M9", 193.71, 174.22], ["M9", 193.71, 177.22], ["M9", 193.71, 180.22],
]
sources.VSS = [
    ["M9", 34.33, 18.22], ["M9", 34.33, 21.22], ["M9", 34.33, 24.22], ["M9", 34.33, 27.22], ["M9", 34.33, 30.22],
    ["M9", 40.58, 18.22], ["M9", 40.58, 21.22], ["M9", 40.58, 24.22], ["M9", 40.58, 27.22], ["M9", 40.58, 30.22],
    ["M9", 84.33, 18.22], ["M9", 84.33, 21.22], ["M9", 84.33, 24.22], ["M9", 84.33, 27.22], ["M9", 84.33, 30.22],
    ["M9", 90.58, 18.22], ["M9", 90.58, 21.22], ["M9", 90.58, 24.22], ["M9", 90.58, 27.22], ["M9", 90.58, 30.22],
    ["M9", 134.33, 18.22], ["M9", 134.33, 21.22], ["M9", 134.33, 24.22], ["M9", 134.33, 27.22], ["M9", 134.33, 30.22],
    ["M9", 140.58, 18.22], ["M9", 140.58, 21.22], ["M9", 140.58, 24.22], ["M9", 140.58, 27.22], ["M9", 140.58, 30.22],
    ["M9", 184.33, 18.22], ["M9", 184.33, 21.22], ["M9", 184.33, 24.22], ["M9", 184.33, 27.22], ["M9", 184.33, 30.22],
    ["M9", 190.58, 18.22], ["M9", 190.58, 21.22], ["M9", 190.58, 24.22], ["M9", 190.58, 27.22], ["M9", 190.58, 30.22],
    ["M9", 9.33, 68.22], ["M9", 9.33, 71.22], ["M9", 9.33, 74.22], ["M9", 9.33, 77.22], ["M9", 9.33, 80.22],
    ["M9", 15.58, 68.22], ["M9", 15.58, 71.22], ["M9", 15.58, 74.22], ["M9", 15.58, 77.22], ["M9", 15.58, 80.22],
    ["M9", 59.33, 68.22], ["M9", 59.33, 71.22], ["M9", 59.33, 74.22], ["M9", 59.33, 77.22], ["M9", 59.33, 80.22],
    ["M9", 65.58, 68.22], ["M9", 65.58, 71.22], ["M9", 65.58, 74.22], ["M9", 65.58, 77.22], ["M9", 65.58, 80.22],
    ["M9", 109.33, 68.22], ["M9", 109.33, 71.22], ["M9", 109.33, 74.22], ["M9", 109.33, 77.22], ["M9", 109.33, 80.22],
    ["M9", 115.58, 68.22], ["M9", 115.58, 71.22], ["M9", 115.58, 74.22], ["M9", 115.58, 77.22], ["M9", 115.58, 80.22],
    ["M9", 159.33, 68.22], ["M9", 159.33, 71.22], ["M9", 159.33, 74.22], ["M9", 159.33, 77.22], ["M9", 159.33, 80.22],
    ["M9", 165.58, 68.22], ["M9", 165.58, 71.22], ["M9", 165.58, 74.22], ["M9", 165.58, 77.22], ["M9", 165.58, 80.22],
    ["M9", 34.33, 118.22], ["M9", 34.33, 121.22], ["M9", 34.33, 124.22], ["M9", 34.33, 127.22], ["M9", 34.33, 130.22],
    ["M9", 40.58, 118.22], ["M9", 40.58, 121.22], ["M9", 40.58, 124.22], ["M9", 40.58, 127.22], ["M9", 40.58, 130.22],
    ["M9", 84.33, 118.22], ["M9", 84.33, 121.22], ["M9", 84.33, 124.22], ["M9", 84.33, 127.22], ["M9", 84.33, 130.22],
    ["M9", 90.58, 118.22], ["M9", 90.58, 121.22], ["M9", 90.58, 124.22], ["M9", 90.58, 127.22], ["M9", 90.58, 130.22],
    ["M9", 134.33, 118.22], ["M9", 134.33, 121.22], ["M9", 134.33, 124.22], ["M9", 134.33, 127.22], ["M9", 134.33, 130.22],
    ["M9", 140.58, 118.22], ["M9", 140.58, 121.22], ["M9", 140.58, 124.22], ["M9", 140.58, 127.22], ["M9", 140.58, 130.22],
    ["M9", 184.33, 118.22], ["M9", 184.33, 121.22], ["M9", 184.33, 124.22], ["M9", 184.33, 127.22], ["M9", 184.33, 130.22],
    ["M9", 190.58, 118.22], ["M9", 190.58, 121.22], ["M9", 190.58, 124.22], ["M9", 190.58, 127.22], ["M9", 190.58, 130.22],
    ["M9", 9.33, 168.22], ["M9", 9.33, 171.22], ["M9", 9.33, 174.22], ["M9", 9.33, 177.22], ["M9", 9.33, 180.22],
    ["M9", 15.58, 168.22], ["M9", 15.58, 171.22], ["M9", 15.58, 174.22], ["M9", 15.58, 177.22], ["M9", 15.58, 180.22],
    ["M9", 59.33, 168.22], ["M9", 59.33, 171.22], ["M9", 59.33, 174.22], ["M9", 59.33, 177.22], ["M9", 59.33, 180.22],
    ["M9", 65.58, 168.22], ["M9", 65.58, 171.22], ["M9", 65.58, 174.22], ["M9", 65.58, 177.22], ["M9", 65.58, 180.22],
    ["M9", 109.33, 168.22], ["M9", 109.33, 171.22], ["M9", 109.33, 174.22], ["M9", 109.33, 177.22], ["M9", 109.33, 180.22],
    ["M9", 115.58, 168.22], ["M9", 115.58, 171.22], ["M9", 115.58, 174.22], ["M9", 115.58, 177.22], ["M9", 115.58, 180.22],
    ["M9", 159.33, 168.22], ["M9", 159.33, 171.22], ["M9", 159.33, 174.22], ["M9", 159.33, 177.22], ["M9", 159.33, 180.22],
    ["M9", 165.58, 168.22], ["M9", 165.58, 171.22], ["M9", 165.58, 174.22], ["M9", 165.58, 177.22], ["M9", 165.58, 180.22],
]

# coverage
[[coverage.exclude]]
module = "dme_parser"
text = ["default: state <= STATE_HEADER;"]
reason = "the sequencer has three states in two bits, and nothing loads the fourth code"

[[coverage.exclude]]
module = "dme_parser_registers"
text = ["default: ;"]
reason = "a write reaches the carrier registers only when mapped, which limits the offset to 0 to 9, and every one of those has an item"

[[coverage.exclude]]
module = "dme_scheduler_window"
text = ["default: begin"]
reason = "the window tracker has three states in two bits, and nothing loads the fourth code"

[[coverage.exclude]]
module = "dme_scheduler_carrier"
text = ["candidate_total <= (candidate_count > 4'd8) ? 4'd8 : candidate_count;"]
reason = "CANDIDATE_COUNT is limited to 8 as it is written, so the scheduler never sees a larger count"
