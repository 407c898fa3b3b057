include = ["signoff/dme.limits.toml", "signoff/dme_common.toml"]
name = "dme-compatibility"
design = "design.json"

[files]
synth = "build/synth/dme_top.v"
def = "build/final/dme_top.def"
gds = "build/final/dme_top.gds"

# pin and floorplan compatibility with release 2.1
# The start is the release 2.1 final DEF, built from its release commit by make compatibility. Every cell,
# tree and wire of release 3.0 is laid out anew, so only the ports, the pins, their order and the outline
# are kept. The macro places are compared by the floorplan check.
[frozen]
start = "build/release_2_1/dme_top.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "release 3.0 replaces release 2.1 at the top with the same ports, pins and outline, and is laid out anew inside"
