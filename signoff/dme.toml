include = ["signoff/dme.limits.toml", "signoff/dme_common.toml"]
design = "design.json"

[files]
synth = "build/synth/dme_top.v"
def = "build/final/dme_top.def"
gds = "build/final/dme_top.gds"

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
