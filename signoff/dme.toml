include = ["signoff/dme.limits.toml", "signoff/dme_common.toml"]
design = "design.json"

[files]
synth = "build/synth/dme_top.v"
def = "build/final/dme_top.def"
gds = "build/final/dme_top.gds"

# modes
# CLOCK_PERIOD is the clk_ref period in ps. The constraints, the flow, the crossing report and the benches'
# scripts all take it from here.
[[mode]]
name = "func"
sdc = ["constraints/dme_func.sdc"]
vars = { CLOCK_PERIOD = "904.2" }

[[mode]]
name = "shift"
sdc = ["constraints/dme_shift.sdc"]

# power goal
# Workload power at TT, with the reference table's taps held still, below release 2.1's 143.00 mW, which
# also keeps release 1.1's goal of 150 mW against 164.6 mW in release 1.0.
[[goal]]
figure = "power_mw"
max = 143.0
