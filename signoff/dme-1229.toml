include = ["signoff/dme-1229.limits.toml", "signoff/dme_common.toml"]
design = "designs/dme-1229.json"

[files]
synth = "build/dme-1229/synth/dme_top.v"
def = "build/dme-1229/final/dme_top.def"
gds = "build/dme-1229/final/dme_top.gds"

# modes
# CLOCK_PERIOD is the clk_ref period in ps. The constraints, the flow, the crossing report, the benches'
# scripts and the grade's design description all take it from here.
[[mode]]
name = "func"
sdc = ["constraints/dme_func.sdc"]
vars = { CLOCK_PERIOD = "813.8" }

[[mode]]
name = "shift"
sdc = ["constraints/dme_shift.sdc"]

# power goal
# Workload power at TT at 813.8 ps, held at the figure that the grade's first layout reached, 156.29 mW
# in run V2, against 142.61 mW of dme at 904.2 ps.
[[goal]]
figure = "power_mw"
max = 156.5
