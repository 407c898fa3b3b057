include = "signoff/dme.limits.toml"
design = "design.json"

# runs at 50,000 cells and 20 memories take longer than the stock time-outs
patience = 2

[files]
synth = "build/synth/dme_top.v"
def = "build/final/dme_top.def"
gds = "build/final/dme_top.gds"

# memories
[[macro]]
name = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.v"]

[[macro]]
name = "fakeram7_256x32"
model = ["tb/models/fakeram7_256x32.v"]

# modes
[[mode]]
name = "func"
sdc = ["constraints/dme_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dme_shift.sdc"]

# reset
[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "rst_n is asserted asynchronously and released through the two-flop reset synchronizer on clk_ref"

[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift"]
reason = "scan_mode blocks the synchronizer's clear in shift, and its flops shift through their scan muxes"

# scan
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops are swapped for scan flops after the floorplan and the 16 chains are stitched by location after global placement"

# supply bumps
# Each bump is a 16 um pad on a 50 um grid of its own rail, fed at the two M9 straps of its net under the pad.
# The points follow the floorplan of the first synthesis and move with the outline.
[power]
sources.VDD = [
    ["M9", 19.78, 26.03], ["M9", 32.28, 26.03], ["M9", 69.78, 26.03], ["M9", 82.28, 26.03],
    ["M9", 119.78, 26.03], ["M9", 132.28, 26.03], ["M9", 169.78, 26.03], ["M9", 182.28, 26.03],
    ["M9", 19.78, 76.03], ["M9", 32.28, 76.03], ["M9", 69.78, 76.03], ["M9", 82.28, 76.03],
    ["M9", 119.78, 76.03], ["M9", 132.28, 76.03], ["M9", 169.78, 76.03], ["M9", 182.28, 76.03],
    ["M9", 19.78, 126.03], ["M9", 32.28, 126.03], ["M9", 69.78, 126.03], ["M9", 82.28, 126.03],
    ["M9", 119.78, 126.03], ["M9", 132.28, 126.03], ["M9", 169.78, 126.03], ["M9", 182.28, 126.03],
    ["M9", 19.78, 176.03], ["M9", 32.28, 176.03], ["M9", 69.78, 176.03], ["M9", 82.28, 176.03],
    ["M9", 119.78, 176.03], ["M9", 132.28, 176.03], ["M9", 169.78, 176.03], ["M9", 182.28, 176.03],
]
sources.VSS = [
    ["M9", 41.58, 47.83], ["M9", 54.08, 47.83], ["M9", 91.58, 47.83], ["M9", 104.08, 47.83],
    ["M9", 141.58, 47.83], ["M9", 154.08, 47.83], ["M9", 191.58, 47.83], ["M9", 204.08, 47.83],
    ["M9", 41.58, 97.83], ["M9", 54.08, 97.83], ["M9", 91.58, 97.83], ["M9", 104.08, 97.83],
    ["M9", 141.58, 97.83], ["M9", 154.08, 97.83], ["M9", 191.58, 97.83], ["M9", 204.08, 97.83],
    ["M9", 41.58, 147.83], ["M9", 54.08, 147.83], ["M9", 91.58, 147.83], ["M9", 104.08, 147.83],
    ["M9", 141.58, 147.83], ["M9", 154.08, 147.83], ["M9", 191.58, 147.83], ["M9", 204.08, 147.83],
    ["M9", 41.58, 197.83], ["M9", 54.08, 197.83], ["M9", 91.58, 197.83], ["M9", 104.08, 197.83],
    ["M9", 141.58, 197.83], ["M9", 154.08, 197.83], ["M9", 191.58, 197.83], ["M9", 204.08, 197.83],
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
