Hold correlation of release 2.1
===============================

Two stages repair hold in the flow. The route stage works on global-route estimates with a margin of 0,
and the ECO stage works on extracted wires with an assumed 5 ps margin. This record takes the fixed
layout of run S21 (``metal_final``, release 2.1, unchanged) and measures at FF how far each source of
hold slack lies from the next, by endpoint class. From that it derives the route stage's repair
threshold and the ECO stage's margin for release 3.0.

What was run
------------

``scripts/hold_correlation.tcl`` ran three sessions on a copy of the S21 ``metal_final`` database,
one at a time on four threads. ``scripts/hold_correlation.py`` then joined their files with the
sign-off timing of the same layout. The targets are in ``tools/correlation.mk``::

  make hold-correlation BUILD=BUILD LAYOUT_STAGE=metal_final \
    SIGNOFF_TIMING=S21/signoff/dme-eco/timing
  make hold-correlation-bad BUILD=BUILD LAYOUT_STAGE=metal_final \
    SIGNOFF_TIMING=S21/signoff/dme-eco/timing

==========  ===================================================  ==================  =======
Session     Set up as                                            Endpoints           Time
==========  ===================================================  ==================  =======
estimate    the route stage, both corners, flow constraints      58,028 and 62,601   12 s
func        the ECO stage, fast scene, ``func`` constraints      58,043              8 s
shift       the same with the ``shift`` constraints              58,060              6 s
==========  ===================================================  ==================  =======

The target took 29 s and no session went over 1.7 GB. The report lands in
``$(BUILD)/metal_final/correlation/hold_correlation.txt``.

The estimate session reads the flow constraints with the clock wires on M5, the routing layers and
the layer adjustments of the route stage, routes globally in memory and estimates from the global
routes. The router skips every net that already has wires, so the session drops them in memory
first. Nothing is written back. The route stage's cut of hold between the three functional clocks is
left out so that the crossings are timed too, and they form a class of their own. The flow
constraints leave ``scan_en`` free, so one session times both modes. Paths captured by ``clk_ref``,
``clk_div2`` or ``clk_div4`` stand for ``func`` and paths captured by ``scan_clk`` for ``shift``.

The extraction sessions define the fast scene alone, read one mode's constraints before extracting
with the platform's rules, as the ECO stage does, and time every endpoint. Sign-off's ``hold.rpt``
lists 15 ``func`` and 5 ``shift`` paths at FF. Its timing facts beside the report give the worst
hold slack of every endpoint, the same 58,043 and 58,060 endpoints that extraction times, and the
report compares those as well.

An endpoint counts in the estimate comparison where both sessions find its worst path from the same
startpoint. In ``func`` 780 endpoints part, with the same spread as the rest (1st and 99th
percentiles of -9.3 and +8.7 ps). In ``shift`` 1,341 part, almost all of them paths launched on the
divided trees, which the estimate cannot see in that mode (see below).

Endpoint classes
----------------

======================  ==============================================================================
Class                   Endpoint
======================  ==============================================================================
input ports             a path from an input port, scan inputs excepted
memory inputs           a pin of a memory macro
scan links, two leaves  a scan input whose launch and capture flops hang on different leaf cells below
                        one root clock gate
other scan links        a scan input whose flops share a leaf cell, or fed from a scan input port
data pins               every other pin, flop data inputs, clock-gate enables and output ports
data pins, crossings    the same where launch and capture are two different functional clocks
======================  ==============================================================================

The two reset synchronizer flops have no scan twin and take shift data through a mux in front of D.
Their D pins count as scan links where the worst path passes that mux. No link runs between two
clock trees. The other scan links are 15,189 links on one leaf cell and 16 from the scan input ports.

Results
-------

Estimate minus extracted hold slack at FF, in ps. Positive means the estimate reads hold optimistic.
Short P99 is the 99th percentile of how far the estimate reads short.

=====  ======================  =========  ========  ======  ====  ====  =====  ====  =========
Mode   Class                   Endpoints  Compared  Median  P90   P99   Min    Max   Short P99
=====  ======================  =========  ========  ======  ====  ====  =====  ====  =========
func   input ports             73         72        -4.4    3.1   7.2   -10.0  7.3   9.5
func   memory inputs           1448       1397      1.2     3.3   5.9   -10.9  8.5   6.3
func   scan links, two leaves  13075      13075     -0.1    1.4   3.4   -12.8  12.9  4.3
func   other scan links        15205      15189     -0.1    0.7   2.2   -9.9   16.1  2.1
func   data pins               26434      25771     0.0     2.8   9.0   -20.9  24.3  9.4
func   data pins, crossings    1808       1743      -2.3    3.4   6.3   -12.8  17.3  10.2
shift  input ports             73         0         .       .     .     .      .     .
shift  memory inputs           1448       64        1.0     3.2   5.9   -3.4   6.0   3.3
shift  scan links, two leaves  13076      9839      0.0     1.4   3.3   -12.8  12.9  4.2
shift  other scan links        15206      10912     -0.1    0.7   2.3   -8.0   23.2  2.0
shift  data pins               28257      19436     0.1     3.4   9.2   -14.5  25.8  9.8
=====  ======================  =========  ========  ======  ====  ====  =====  ====  =========

The estimate does not read hold short as a whole. Its medians lie within 0.1 ps of extraction on
scan links and data pins and 1.2 ps optimistic on memory inputs. Only the input ports and the
crossings read short in the median. Its error runs both ways, and at the 99th percentile it reads
short by 10 ps on data pins and 2 ps on links within one leaf.

Extracted minus sign-off on the listed paths, in ps. Positive means extraction reads hold optimistic.

=====  ======================  =====  ======  ===  ===  ====  ===
Mode   Class                   Paths  Median  P90  P99  Min   Max
=====  ======================  =====  ======  ===  ===  ====  ===
func   scan links, two leaves  3      0.9     0.9  0.9  0.2   0.9
func   data pins, crossings    12     0.2     0.5  1.7  -0.3  1.8
shift  scan links, two leaves  1      0.2     0.2  0.2  0.2   0.2
shift  data pins               4      0.4     1.4  1.7  0.1   1.8
=====  ======================  =====  ======  ===  ===  ====  ===

Every listed path starts at the same flop in both. The same comparison on every endpoint, from
sign-off's timing facts:

=====  ======================  =========  ======  ===  ===  =====  ===
Mode   Class                   Endpoints  Median  P90  P99  Min    Max
=====  ======================  =========  ======  ===  ===  =====  ===
func   input ports             73         3.2     4.1  4.6  -2.7   4.9
func   memory inputs           1448       1.2     2.4  4.9  -11.0  5.3
func   scan links, two leaves  13075      0.5     1.1  1.9  -2.2   4.2
func   other scan links        15205      0.4     0.8  1.4  -4.8   3.9
func   data pins               26434      0.7     3.1  4.9  -27.4  6.4
func   data pins, crossings    1808       0.9     2.2  3.0  -8.9   3.5
shift  input ports             73         -0.5    0.5  1.0  -6.4   1.2
shift  memory inputs           1448       1.2     2.4  4.9  -11.0  5.3
shift  scan links, two leaves  13076      0.5     1.1  1.9  -2.2   4.2
shift  other scan links        15206      0.4     0.8  1.4  -8.4   2.8
shift  data pins               28257      0.8     3.0  4.8  -26.4  6.4
=====  ======================  =========  ======  ===  ===  =====  ===

Extraction reads hold slightly optimistic against sign-off almost everywhere. Its largest error,
+6.4 ps, is on reference-table words with about 165 ps of slack, and the error grows with the
path. On the 37,441 endpoints of both modes under 20 ps on extraction it is at most +3.9 ps, on the
link from ``scan_in[10]`` in ``func``.

Threshold and margin
--------------------

The route stage should repair only where the estimate misses hold by more than the 99th percentile
of how far it reads short, the larger of the two modes, to the nearest 0.5 ps. A deeper miss is real
after extraction in 99 cases of 100. The classes differ fivefold, so the threshold is set by class.

======================  =============
Class                   Threshold
======================  =============
input ports             9.5 ps
memory inputs           6.5 ps
scan links, two leaves  4.5 ps
other scan links        2.0 ps
data pins               10.0 ps
data pins, crossings    left to ECO
======================  =============

Where the repair takes one value, it is 10.0 ps, a hold margin of -10 ps on the estimate.

The ECO margin by the listed paths alone is 2.0 ps, since extraction reads at most 1.8 ps optimistic
there (``u_msg_in.pop_seen``). Twenty paths, all among the worst with 4.7 to 6.7 ps at sign-off, are
too few to judge. The timing facts settle it. The margin is 4.0 ps, the largest error on endpoints
that a margin can reach (under 20 ps on extraction), rounded up. A margin of 6.5 ps would cover
every endpoint, including those with 165 ps in hand.

=========================================================  =====  =======
Figure                                                     Today  Derived
=========================================================  =====  =======
route stage hold margin on the estimate (ps)               0      -10.0
endpoints that the route stage would repair on S21         0      0
ECO stage hold margin on extraction (ps)                   5      4.0
endpoints under the ECO margin on S21, ``func``            0      0
worst hold at sign-off, ``func`` FF (ps)                   +4.7   .
=========================================================  =====  =======

No class has an endpoint that either stage would repair at either setting. The worst estimate is
+4.5 ps on an input port, apart from the crossings at -0.2 ps, which the route stage cuts. The worst
extracted slack is +5.2 ps on ``u_occupancy.busy_copy[13]``. At 6.5 ps the ECO stage would take nine
endpoints in each mode, eight data pins (crossings in ``func``) and one link of two leaves.

Checks and what was not checked
-------------------------------

A session stops with status 1, and leaves no end record, on a missing database, rules or constraints
file, an unknown source or mode, a constraint that names a missing object, more than 1,000 drivers
without parasitics beyond the spare cells' outputs, or a query with no endpoint. The report stops on
a missing, cut, empty or foreign session file, a repeated endpoint, counts that disagree, a sign-off
line that it cannot parse, a path whose slack disagrees with its times, effective constraints of the
other mode, a listed endpoint that extraction does not time, facts that miss an endpoint, and an
endpoint that it cannot classify. ``hold-correlation-bad`` cuts the ``func`` session file to its first
1,000 lines and printed::

  hold correlation: .../correlation_bad/extracted_func.tsv has no end record: the session stopped early or the file is cut
  hold correlation bad input: rejected

A garbled report line, a changed slack, an unknown pin kind, an empty session and a missing file each
stopped it with status 1 by hand.

Not checked. The estimate ran on the final netlist with all its hold buffers, not on the route
stage's own database, so how many buffers the threshold saves needs a rebuild from the tree stage.
In the flow constraints the generated clocks at the divided trees' root gates stop ``scan_clk``, so it
reaches only the 20,750 flops of the ``clk_ref`` tree. The 7,530 flops on ``clk_div2`` and
``clk_div4`` have no shift estimate and are repaired by their functional checks alone, and the shift
figures above rest on the ``clk_ref`` tree. The flow constraints time the functional inputs against
``clk_ref`` alone and the scan inputs against ``scan_clk`` alone, so 69 shift input-port endpoints and
the 16 ``func`` links from scan input ports have no estimate. The 21,009 scan-enable pins that only the
flow constraints check were left out. At crossing endpoints only the crossing path was timed, not the
same-clock paths that the route stage sees there. SS was not compared. Why sign-off's extraction
reads less slack than the flow's was not traced.
