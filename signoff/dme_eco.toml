include = ["signoff/dme.limits.toml", "signoff/dme_common.toml", "signoff/dme_eco_frozen.toml"]
name = "dme-eco"
design = "build/patch_source/design.json"

# The patched copy is synthesized for the equivalence check, and its changed cones are laid into the
# release 1.1 final layout.
[files]
synth = "build/patch_synth/dme_top.v"
def = "build/patch_final/dme_top.def"
gds = "build/patch_final/dme_top.gds"

# reference writes against running jobs, as in release 1.1
[[extra_bench]]
top = "dme_reference_tb"
files = ["tb/models/fakeregfile_128x64.v", "tb/models/fakeram7_256x32.v", "tb/models/synchronizer_flop.sv",
         "build/patch_source/tests/reference/dme_reference_tb.sv"]
plusargs = [
  "+cell=0 +word=0 +first=816 +trials=64 +seed=1",
  "+cell=0 +word=0 +first=880 +trials=64 +seed=2",
  "+cell=31 +word=7 +first=928 +trials=64 +seed=3",
  "+cell=31 +word=7 +first=992 +trials=64 +seed=4",
  "+cell=13 +word=3 +first=850 +trials=4 +group=4 +seed=5",
]

# ECO size
# Both bounds were set before the first ECO run, when the patch's cones held 863 gates and 43 registers (906
# cells) because they reused gates of release 1.1. They now copy 1,028 gates (1,071 cells). Repair may
# add up to one buffer for every two of them (453). The bound also allowed for the fill laid again, two
# cells in each gap that a new cell splits (2 x 1,359), but the check counts no fill cell.
[[goal]]
figure = "cells_added"
max = 4100

# Each copied gate drives a new net (906), each cone input and tapped gate adds a pin to a net of release
# 1.1 (268 + 165), the changed registers' old data nets and the swept gates' nets go (145 + 421), and the
# clock and scan links add about 100. The router may move up to half as many neighbours again.
[[goal]]
figure = "nets_rerouted"
max = 3000

# align packet
# The third bench sends align packets from the interface specification alone and checks each restart
# edge from the ports: in each clk_div4 phase, masks, pairs, neighbours in the queue and the RSSI
# windows, the first edge after reset, behind a sweep and a stalled report, and through the workload.
[[extra_bench]]
top = "dme_align_tb"
files = ["tb/models/fakeregfile_128x64.v", "tb/models/fakeram7_256x32.v", "tb/models/synchronizer_flop.sv",
         "build/patch_source/model/dme_model.sv", "build/patch_source/tests/align/dme_align_tb.sv"]
plusargs = ["+test=phases", "+test=masks", "+test=pairs", "+test=neighbours", "+test=first_edge",
            "+test=queued", "+test=workload"]
