Release 3.0 runs
================

Release 3.0 is the next base layout: the release 2.1 function rolled into
the source, hold repaired where its figures are right, setup won back at its
causes and power recovered by sizing (*Spritsail-DME plan*, Release 3.0).
The trial layouts L1 to L12 were built in scratch build folders from the
working tree at the pinned thread counts, and the checks C1 to C3 ran the
sign-off command on some of them. The sign-off runs S24 to S26 ran on clean
clones with empty build folders.

Trials
------

.. list-table::
   :header-rows: 1

   * - Run
     - Change against the one before
     - Hold buffers, unneeded at 4 ps
     - Spare report at 20.0 um
     - Setup ``func`` SS (flow)
   * - L1
     - release 2.1 flow on the rolled-in source
     - 2,481, not judged
     - not run
     - +41.4 ps
   * - L2
     - setup repair to 80 ps after the tree and on global routes, ports and
       deep misses repaired in the route stage, ECO rounds in both modes
     - 862, 30.5%
     - 3 registers over, up to 20.47 um
     - +98.7 ps
   * - L3
     - spare flops side by side at the cluster's centre
     - not judged
     - 7 over, up to 20.84 um
     - not read
   * - L4
     - spare flops one above the other, no slack in hand at ends that meet
       the route stage's margins
     - 680, 17.8%
     - 1 over, 20.25 um
     - +75.4 ps
   * - L5
     - spare pitch 19 um
     - not run
     - not run, 88 clusters
     - not run
   * - L6
     - pitch of whole sites and rows, flops on the grid points, the route
       stage's hold repairs keep setup above the 90 ps floor, ports to
       0 ps on the estimate
     - 989, 20.3%
     - 1 over, 20.03 um
     - +99.1 ps
   * - L7
     - spare flops moved towards far registers, ports to -4 ps on the
       estimate
     - 791, 16.2%
     - none over, 19.9 um
     - +98.4 ps
   * - L8
     - memory inputs left to the ECO stage
     - 786, 14.4%
     - none over
     - +99.0 ps
   * - L9
     - ECO rounds to 0 ps, then to 4 ps
     - 781, 12.0%
     - none over
     - +99.0 ps
   * - L10
     - ECO rounds to 0, 2 and 4 ps
     - 784, 12.2%
     - none over
     - +98.6 ps at the ECO stage's check
   * - L11
     - L9 with the downsizing step in place of the repair's power recovery
     - not judged
     - none over
     - -15.9 ps, ``scan_in[15]`` into a spare flop's SI
   * - L12
     - the cells between the scan ports and their chains left out of the
       downsizing
     - 714, 16.0%
     - none over
     - +95.5 ps

A first build with the 80 ps setup margins alone, before L2, kept the
release 2.1 hold repair and gave +100.3 ps and 2,438 hold buffers, so the
margins win the setup back and the hold repair is a matter of its own. The
sign-off checks on the trials:

.. list-table::
   :header-rows: 1

   * - Run
     - What ran
     - Result
   * - C1
     - ``--only lock,design,bench,coverage,mutants`` on the rolled-in
       source, four benches
     - all five passed in 13.0 min: coverage 99.5% lines and 99.0%
       branches, mutants 96.7% and 90.0%, the three survivors of 2.1
   * - C2
     - ``--only power,slack`` on L1
     - passed: setup +54.7 ps in ``func`` at SS, hold +4.9 ps, 143.63 mW
   * - C3
     - ``--only power,slack`` on L7
     - passed: setup +99.5 ps, hold +1.65 ps, 142.70 mW

Setup. L1 took the release 2.1 flow to the new source and came out at
+54.7 ps in sign-off, below 2.1's +61.7 ps on a new placement. The setup
trace of run S21's layout (``make setup-trace``) shows what the register
paths behind the port path lost. The tree stage repaired setup to 10 ps and
the route stage to 5 ps, so nothing worked on a path between those margins
and the target, and the three register paths of the plan stood at +55.8 to
+61.6 ps on the flow's extraction. With both repairs aiming at 80 ps every
one of them passes +95 ps in S25, after the downsizing. On the lane's peak
magnitude, the launch register arrives 29.3 ps earlier, the data takes
23.2 ps less, and the two registers share 21.3 ps more of their clock path,
against a capture 24.1 ps earlier and 2.2 ps more setup time.

The port path into ``out_space`` gained 35.9 ps. Its reference register for
the input delay arrives 24.2 ps earlier and the data from the port takes
40.8 ps less, against a capture register 20.4 ps earlier and a setup time
8.7 ps longer (SDFHx4 for SDFHx3). The port buffer, still the BUFx2 that
the place stage holds, takes 20.8 ps where it took 31.5 ps: the repair put
the first gate beside it, and its load fell from 5.1 to 1.2 fF. Every port
path kept the 90 ps floor on global routes, so the port-buffer step resized
none.

.. list-table::
   :header-rows: 1

   * - Port path into ``out_space``, ``func`` at SS, flow extraction
     - S21, release 2.1
     - S25, release 3.0
   * - reference register's clock, late
     - 330.6 ps
     - 306.4 ps
   * - data from the port, port buffer
     - 291.7 ps, 31.5 ps
     - 250.9 ps, 20.8 ps
   * - capture register's clock, early
     - 277.9 ps
     - 257.5 ps
   * - setup time
     - 19.1 ps
     - 27.8 ps
   * - slack
     - +61.6 ps
     - +97.5 ps

Power. The repair's power recovery, which the release candidate
``c80087a`` ran (S24), took every one of its steps back and changed no
cell, so S24's 142.70 mW came from the new placement and the hold buffers
alone. The route stage now downsizes by a script of its own
(``flow/power_recovery.tcl``). Its first form, tried on the route stage's
database in a session of its own, took the worst setup on global routes to
55.5 ps: some of the kit's smaller cells load their drivers more, which
slows paths that do not pass through the cell. Taking a smaller cell only
where no input pin gets more capacitance left 88.2 ps: a smaller flop
loads its leaf less and moves the clock of every register on it. With the
flops left alone the floor held at 90.2 ps. In L11 a downsized buffer
between ``scan_in[15]`` and a spare flop's SI took that path to -15.9 ps in
``func`` at SS, since the flow's constraints time the scan ports against
``scan_clk`` and sign-off's functional mode against ``clk_ref``, and the
ECO stage's setup session showed it. L12 leaves the 90 cells between the
scan ports and their chains alone, and downsized 5,200 of 5,227 cells.

Hold. L2 repaired the input ports at the 4 ps margin on the estimate, which
reads their hold 4.4 ps short, and the repair kept slack in hand at ends
that met it: a test of that call alone put 490 buffers on the 84 port ends
and left the least 21.7 ps over the margin at FF, against 341 buffers and
10.2 ps with nothing kept in hand. L4 dropped the slack in hand, and its
worst setup fell to +75.4 ps on one port path, ``msg_in_data[31]`` into
``align_taken``, through two hold buffers of the route stage, whose repair
protected setup at 0 ps only. From L6 on, both hold calls of the route stage
keep setup above the 90 ps floor. The ports then kept 77 buffers beyond the
margin at 0 ps on the estimate (L6) and 9 at -4 ps (L7). The memory inputs
held most of the rest. In L7 the route stage put about 69 buffers on them and the
report found 96 of their 222 unneeded, 87 of 216 once the ECO stage took
them alone (L8). There the repair put two buffers on 55 memory inputs, on
most of which the report finds one enough, since the repair estimates its
new wires before they are routed. A first round to 0 ps took the share to 12.0% (L9), and rounds
at 0, 2 and 4 ps gave 12.2% (L10), so L9's rounds stand.

Spares. On the 2.1 fixed layout 24 ``clk_div4`` registers lay 20.25 to
24.3 um from an unused spare flop of their clock, and the 2.0 layout's
farthest lay 19.98 um from one, so the first 3.0 placement (L2) had three
registers over. The grid's columns stand up to 21.2 um apart where a column
is moved across to clear a macro, and its rows 20.25 um where the grid
points fall between rows. Flops at the cluster's centre (L3) and on its
grid point (L4) left registers over the limit. A 19 um pitch (L5) gave 88
clusters, against the plan's 90, and was dropped. The pitch of whole sites
and rows with the flops on the grid points left one register 20.03 um away
(L6), and the move of the nearest spare flop towards any register beyond
19.7 um, at the end of placement, left none over (L7).

Release runs
------------

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - What ran
     - Verdict
   * - S24
     - ``c80087a``, the first candidate
     - ``make signoff``
     - SIGNOFF PASS for ``dme`` (28 passed), every script passed but the
       hold-buffer report (781 buffers, 12.0% unneeded), 58.9 min. The
       repair's power recovery changed no cell, 142.70 mW
   * - S25
     - ``69a4e6a``, the release commit
     - ``make signoff``
     - SIGNOFF PASS for ``dme`` (28 passed), every script passed but the
       hold-buffer report (714 buffers, 16.0% unneeded), 66.4 min
   * - S26
     - ``69a4e6a``
     - ``signoff run signoff/dme.toml --release`` on S25's build, after
       its record
     - SIGNOFF PASS, 29 checks under the release bars, record included,
       69.1 min at four jobs
   * - K3
     - ``69a4e6a``
     - ``make compatibility`` on layout L12, whose final DEF equals S25's by
       checksum, against release 2.1 built from ``00fb578``
     - frozen check 4 of 4 items passed, 20 macros in place, hand-off LEF
       equal pin by pin with its obstruction

The release 2.1 DEF that ``make compatibility`` built from its commit came
out byte-equal to run S21's. The layout of L9 is that of S24, and the layout
of L12 that of S25, by the checksum of the final DEF, so the scripts run on
L9 and L12 before the release runs (the port path trace, the compatibility
check) stand for them. The sign-off configuration of the release commit
holds the power goal of release 1.1, 150 mW. The goal below 2.1's
143.00 mW that the commit message of ``c80087a`` names was not in that
commit, since the goal stands in the common configuration, and the later
commit that records these runs sets it to 143.0 mW. Run G1 judged S25's
layout against it with ``--only power,goals``: the power item passed,
142.61 mW at most 143, and the other two goal items, whose figures come
from the bench and design checks that G1 left out, could not be judged, so
G1's verdict reads SIGNOFF FAIL.

::

  S25  SIGNOFF PASS dme: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  S26  SIGNOFF PASS dme: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  S25  figures: power_mw=142.61 setup_slack_ns=0.098466 hold_slack_ns=0.001878 cell_area_um2=19615
  S25  clock report func SS: within every limit
  S25  handoff check shift SS: PASS, 154 ports judged, 0 not judged, 4 untimed, largest difference 0.56 ps, tolerance 2 ps
  S25  hold buffers: 714 in all, 600 needed at 4 ps (349 at 0 ps), 114 unneeded at 4 ps (16.0%): FAIL, 16.0% unneeded over the limit of 10%
  S25  registers over 20.0 um from an unused spare flop of their clock: 0 of 28013
  S25  sequence bench, four states, build/final/dme_top.v: 4 runs passed
  K3   PASS  frozen       4 of 4 items passed, 186 s
  K3   lef compare: equal, 161 pins and 1 obstruction, in another order

.. list-table::
   :header-rows: 1

   * - Figure
     - S21, release 2.1 (``00fb578``)
     - S25, release 3.0 (``69a4e6a``)
   * - setup in ``func`` at SS, ``shift`` at SS, ``func`` at FF
     - +61.7 ps, +5,609.6 ps, +223.0 ps
     - +98.5 ps, +5,574.8 ps, +244.3 ps
   * - hold at FF, both modes
     - +4.7 ps
     - +1.9 ps
   * - worst crossing, setup and hold
     - +55.8 ps, +5.2 ps
     - +130.5 ps, +4.6 ps
   * - insertion at SS, ``clk_ref``, ``clk_div2``, ``clk_div4``
     - 317.1, 317.9, 309.2 ps
     - 293.4, 299.5, 289.9 ps
   * - memory clock lead at SS
     - 4.4 to 25.3 ps
     - 14.4 to 26.7 ps
   * - hold buffers, needed at 4 ps and 0 ps
     - 2,369, 506 and 211
     - 714, 600 and 349
   * - hold buffers by class: input ports, memory inputs, scan links,
       crossings, other
     - 248, 642, 1,498, 5, 74 (S18's classes)
     - 265, 139, 239, 70, 1
   * - workload power at TT
     - 143.00 mW
     - 142.61 mW
   * - placed standard cells with the taps, and their area
     - 124,749, 19,969.6 um2
     - 124,138, 19,849.3 um2
   * - static drop, VDD and VSS
     - 1.80%, 1.76%
     - 1.35%, 1.43%
   * - scan chains, ``make scan-check``
     - 28,282 flops
     - 28,283 flops in 16 chains of 1,137 to 1,887
   * - farthest register from an unused spare flop of its clock
     - 24.3 um
     - 19.9 um
   * - coverage, lines and branches; mutants, all and control
     - 99.5%, 99.0%; 96.7%, 90.0%
     - 99.5%, 99.0%; 96.7%, 90.0%

Power and area by cell kind, from ``make power-kinds`` with S21's fixed
layout and sign-off folder as the earlier layout:

.. written by scripts/unit_size.py kinds for release 2.1 against release 3.0

.. list-table::
   :header-rows: 1

   * - Kind
     - Power (mW), release 2.1
     - Power (mW), release 3.0
     - Power (mW), difference
     - Cells, release 2.1
     - Cells, release 3.0
     - Cells, difference
     - Cell area (um2), release 2.1
     - Cell area (um2), release 3.0
     - Cell area (um2), difference
   * - Registers
     - 26.60
     - 26.58
     - -0.02
     - 28,012
     - 28,013
     - +1
     - 10,235.5
     - 10,235.8
     - +0.3
   * - Clock gates
     - 0.12
     - 0.14
     - +0.02
     - 259
     - 259
     - 0
     - 76.9
     - 79.1
     - +2.2
   * - Memories, Liberty power
     - 65.11
     - 65.11
     - 0.00
     - 20
     - 20
     - 0
     - 5,778.9
     - 5,778.9
     - 0.0
   * - Memories, fixed sign-off figures
     - 28.40
     - 28.40
     - 0.00
     -
     -
     -
     -
     -
     -
   * - Clock tree buffers and inverters
     - 12.37
     - 12.11
     - -0.27
     - 2,032
     - 1,965
     - -67
     - 550.5
     - 532.5
     - -17.9
   * - Hold buffers
     - 0.37
     - 0.19
     - -0.18
     - 2,369
     - 714
     - -1,655
     - 182.4
     - 57.2
     - -125.3
   * - Port buffers
     - 0.10
     - 0.03
     - -0.06
     - 157
     - 157
     - 0
     - 11.4
     - 11.5
     - 0.0
   * - Other buffers and inverters
     - 2.80
     - 2.73
     - -0.07
     - 25,020
     - 24,877
     - -143
     - 1,361.0
     - 1,263.3
     - -97.7
   * - Other logic
     - 6.90
     - 7.09
     - +0.19
     - 56,130
     - 57,383
     - +1,253
     - 7,053.5
     - 7,171.6
     - +118.0
   * - Spare flops
     - 0.22
     - 0.22
     - 0.00
     - 270
     - 270
     - 0
     - 98.5
     - 98.4
     - 0.0
   * - Spare gates and their ties
     - 0.00
     - 0.00
     - 0.00
     - 1,440
     - 1,440
     - 0
     - 120.7
     - 120.7
     - 0.0
   * - Tie cells
     - 0.00
     - 0.00
     - 0.00
     - 1,033
     - 1,033
     - 0
     - 45.2
     - 45.2
     - 0.0
   * - Tap cells
     - 0.00
     - 0.00
     - 0.00
     - 8,027
     - 8,027
     - 0
     - 234.1
     - 234.1
     - 0.0
   * - Total
     - 143.00
     - 142.61
     - -0.39
     - 124,769
     - 124,158
     - -611
     - 25,748.6
     - 25,628.2
     - -120.4

The hold buffers gave 0.18 mW and 125 um2 back, the clock tree 0.27 mW with
67 fewer buffers, and the other buffers 0.07 mW. Other logic grew by 1,253
cells, 118 um2 and 0.19 mW: the setup repair to 80 ps rebuilt the paths that
the old margins left alone, and the downsizing took back part of it.

Hold correlation of the 3.0 layout. ``make signoff`` now runs the
correlation of *Hold correlation of release 2.1* on its own final layout.
On S25 it gives a route-stage error of 13.5 ps, on the data pins, and an ECO
margin of 7.0 ps from the 39,460 endpoints under 20 ps on extraction, where
release 2.1's layout gave 10 and 4 ps. The flow keeps the measured figures
of 2.1 that it was built with, sign-off hold is +1.9 ps, and the new margin
is left for the next base.

What failed or went unchecked: the hold buffers' unneeded share, 16.0%
against the 10% target, is open. The downsizing took 0.09 mW beside what the
new placement and the fewer hold buffers gave (S24 against S25), since most
cells are already the smallest of their family and the flops are left
alone. The port-buffer step resized no buffer, because every port path kept
the floor, so its resizing was not seen to act on this layout. No mutant was
drawn in the sequence logic. The memories' typical-only views stand.
