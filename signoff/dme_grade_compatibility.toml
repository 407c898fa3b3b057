include = ["signoff/dme.limits.toml", "signoff/dme_common.toml"]
name = "dme-grade-compatibility"
design = "design.json"

[files]
synth = "build/synth/dme_top.v"
def = "build/final/dme_top.def"
gds = "build/final/dme_top.gds"

# pin and floorplan compatibility with the grade
# The start is the final DEF of dme-1229, the release 3.1 layout, whose ports, pins and outline are those of
# release 3.0. dme is laid out anew inside, so only the ports, the pins, their order and the outline are
# kept. The macro places are compared by the floorplan check.
[frozen]
start = "build/dme-1229/final/dme_top.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "release 3.2 of dme replaces release 3.0 at the top with the same ports, pins and outline, and is laid out anew inside"
