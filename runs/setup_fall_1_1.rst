Setup fall of release 1.1
=========================

Release 1.1 signs off with 27.0 ps less setup slack than release 1.0 in
``func`` at SS, run S8 against run S6. S6 rebuilt the layout of S5 byte for
byte, S9 that of S8, and their slacks are the same. This record follows the
loss through the new worst path, a sweep late flag in carrier 2, through the
worst window-length crossing from ``clk_div4`` into ``clk_ref``, and through
the ten worst endpoints of each release.

Slacks and startpoints are sign-off's, from its timing facts and setup report
of S6 and S8. The split of each path into clock, cells, wires and setup time
comes from the project's own timing sessions of the router on the final
databases of S5 and S8, in ``func`` at SS with propagated clocks, the slow
libraries and the SS parasitics that sign-off extracted in each run. They read
within 0.4 ps of sign-off on the two paths here and up to 9.8 ps lower on some
other endpoints. Placement and stage figures are the flow's own reports and
logs of each run, on placement estimates and the flow's extraction.

Release 1.1 lost its setup margin in the scheduler's cells and in hold
buffers on its window-length inputs, not in wires. In S8 the same RTL came
out of placement 21 ps slower with ideal clocks. From S6 to S8 the carrier 2
sweep late flag lost 36.2 ps. Its cells cost 22.3 ps, 24.7 ps more less
2.4 ps of clock to output, and the path now runs through 8 full adders where
S6 had 2 and holds 2 cells that the setup repair rebuilt where S6 had 6. In
S8 the ``clk_ref`` tree is about 20 ps later at both flops, and its two
branches part at the fourth-level buffer ``clkbuf_4_5_0`` in place of a
fifth-level one, so the reconvergence credit fell and the clock cost 9.0 ps
in all. The setup time cost 5.9 ps, with the data now arriving rising, and
the short wires gave back 1.2 ps.

The carrier 1 ``window_length[20]`` crossing, from the parser's
``drs_duration`` registers, lost 89.7 ps from S6 to S8, but in S6 it stood
65 ps above the block's worst path, carrier 0's ``window_length[19]``. Its
clock gained 14.0 ps, since ``clk_ref`` moved later by more than
``clk_div4``, and its setup time 6.7 ps. Its cells, with the parser
register's slower output, took 110.7 ps more, and 27.4 ps of that is S8's
hold buffer ``hold12913`` on the endpoint's D pin. The route stage put in
every hold buffer on the window-length pins, and by the hold-buffer report of
each run none is needed in any mode or corner, even at the 10 ps margin.

Across the ten worst endpoints of either release, the late flags of the
sweeps and candidates lost 13 to 42 ps from S6 to S8, most of it in cells,
and the window lengths of carriers 1 and 2 lost 61 to 143 ps from paths that
had slack to spare in S6. Every scheduler and lane path among them keeps 1.0
to 3.5 ps of wire delay in both runs, its cells in a box of at most 10.4 by
11.3 um. In S8 the reference table took the south-east, where the scheduler
had stood, and the scheduler moved north, but its worst paths run 8 to 29 um
from cell to cell against 11 to 24 um in S6. By the clock report of each run
the whole tree moved later, which costs the ``clk_ref`` paths whose flops part
lower in the tree and favours the crossings from ``clk_div4``.

From sign-off's timing facts and setup report::

  S6  slack max setup 0.105599 u_scheduler.gen_carrier[0].u_carrier.window_length[19]$_DFF_P_/D  u_parser.u_registers.drs_duration[0]$_DFFE_PP_/QN
  S6  slack max setup 0.114750 u_scheduler.gen_carrier[2].u_carrier.u_sweep.span_late$_DFF_P_/D  u_scheduler.gen_carrier[2].u_carrier.u_sweep.span[1]$_DFFE_PP_/QN
  S8  slack max setup 0.078573 u_scheduler.gen_carrier[2].u_carrier.u_sweep.span_late$_DFF_P_/D  u_scheduler.gen_carrier[2].u_carrier.u_sweep.span[0]$_DFFE_PP_/QN
  S8  slack max setup 0.080844 u_scheduler.gen_carrier[1].u_carrier.window_length[20]$_DFF_P_/D  u_parser.u_registers.drs_duration[26]$_DFFE_PP_/QN
  S8       1    0.6056    0.0108    0.0274    1.0485 ^ hold12913/Y (BUFx2_ASAP7_75t_L)

=========================================================  ======================  ====================
Figure                                                     S6 (1.0)                S8 (1.1)
=========================================================  ======================  ====================
worst setup slack at sign-off (ps)                         +105.6                  +78.6
endpoints under 120 ps, under 150 ps                       13, 134                 90, 637
worst ``clk_ref`` slack at placement, ideal clocks (ps)    +122.6                  +101.5
cones rebuilt by the setup repair, placement and tree      1,610 and 0             351 and 116
rebuilt cells on each of the eight late-flag paths         5 to 11                 0 to 2
carrier 2 sweep late flag, placement, tree, final (ps)     +126.9, +111.2, +107.2  +104.8, +78.0, +71.5
carrier 2 sweep late flag at sign-off (ps)                 +114.8                  the worst path
sweep launch clock, capture clock, credit (ps)             281.7, 236.5, 37.7      304.0, 256.2, 31.3
sweep clock to output (ps), cells after it                 70.1, 27 in 664.9 ps    67.7, 25 in 689.6 ps
sweep wires, setup time (ps)                               3.5, 16.7               2.3, 22.6
carrier 1 ``window_length[20]`` at sign-off (ps)           +170.5                  +80.8
crossing clock to output (ps), cells after it              72.4, 16 in 564.7 ps    86.4, 21 in 661.5 ps
mean ``clk_ref``, ``clk_div4`` register arrival, SS (ps)   260.9, 264.5            280.8, 280.7
window-length D pins with hold buffers, buffers            6, 6                    24, 64
least hold slack of those pins without chains (ps)         13.7                    10.1
=========================================================  ======================  ====================

Why the placement repair rebuilt fewer cones in S8 was not traced, and the
synthesized netlists of the scheduler were not compared. No fix was applied.
The window-length chains were not removed, so what they cost is their delay
on the timed path, not a retimed slack. A repeat of the route stage on S8's
tree-stage database estimated the pins its repair buffered at 10.3 to 16.3 ps
of hold slack at FF before the repair ran, and why it buffered them was not
traced. The differences between the sessions and sign-off were not explained,
and only ``func`` at SS was read.
