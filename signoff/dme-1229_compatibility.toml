include = ["signoff/dme-1229.limits.toml", "signoff/dme_common.toml"]
name = "dme-1229-compatibility"
design = "designs/dme-1229.json"

[files]
synth = "build/dme-1229/synth/dme_top.v"
def = "build/dme-1229/final/dme_top.def"
gds = "build/dme-1229/final/dme_top.gds"

# pin and floorplan compatibility with release 3.0
# The start is the final DEF of dme, the release 3.0 layout. The grade is laid out anew inside, so only the
# ports, the pins, their order and the outline are kept. The macro places are compared by the floorplan check.
[frozen]
start = "build/final/dme_top.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "the 1228.8 MHz grade replaces release 3.0 at the top with the same ports, pins and outline, and is laid out anew inside"
