SYNTHESIS = gatesyn
LAYOUT = laypnr
VIEWER = openroad
EQUIVALENCE = eqcheck

synthesize = $(SYNTHESIS) tools/synth.tcl
lay_out = $(LAYOUT) -threads $(1) -exit
draw = QT_QPA_PLATFORM=offscreen $(VIEWER) -gui -exit
prove = $(EQUIVALENCE) --config
