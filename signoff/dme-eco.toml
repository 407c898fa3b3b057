include = ["signoff/dme.limits.toml", "signoff/dme_common.toml"]
name = "dme-eco"
design = "build/patch_source/design.json"

# runs at about 116,000 cells and 20 memories take longer than the stock time-outs
patience = 2

# The patched copy of the sources is synthesized for the equivalence check, and the fix is wired from spare
# cells into the release 2.0 final layout.
[files]
synth = "build/patch_synth/dme_top.v"
def = "build/metal_final/dme_top.def"
gds = "build/metal_final/dme_top.gds"

# metal-only fix
# The start is the release 2.0 final DEF. Its cells and their places, fill included, stay, and so does every
# layer above V3, wires, vias and fill on them. The spare flop of the sequence register was a sink of its
# clock tree before the fix and keeps its leaf.
[frozen]
start = "build/final/dme_top.def"
keep = ["ports", "pins", "pin_order", "outline", "base_layers", "clock_tree"]
layers = ["V4", "M5", "V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9", "V9", "Pad"]

# ECO size
# No cell may be added, removed, resized or moved. The plan counts 12 to 16 changed nets for the fix, from
# the polarities of the netlist, and leaves room for a few more.
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 25

# reference writes against running jobs
# The patched bench expects the sequence bit in each header that it checks.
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

# align packet, with the patched model
[[extra_bench]]
top = "dme_align_tb"
files = ["tb/models/fakeregfile_128x64.v", "tb/models/fakeram7_256x32.v", "tb/models/synchronizer_flop.sv",
         "build/patch_source/model/dme_model.sv", "build/patch_source/tests/align/dme_align_tb.sv"]
plusargs = ["+test=phases", "+test=masks", "+test=pairs", "+test=neighbours", "+test=first_edge",
            "+test=queued", "+test=workload"]

# report sequence bit
# The fourth bench sends reports of every kind and an unknown kind from the interface specification alone,
# back to back behind a stalled outbound channel, around counters clears and through resets in mid-run,
# and checks every header in full.
[[extra_bench]]
top = "dme_sequence_tb"
files = ["tb/models/fakeregfile_128x64.v", "tb/models/fakeram7_256x32.v", "tb/models/synchronizer_flop.sv",
         "build/patch_source/tests/sequence/dme_sequence_tb.sv"]
plusargs = ["+test=kinds", "+test=stalled", "+test=clear", "+test=reset"]
