Release 3.1 runs
================

Release 3.1 adds the 1228.8 MHz grade ``dme-1229`` beside ``dme``, which
stays the release 3.0 layout (*Spritsail-DME plan*, Release 3.1). Run V1
timed the release 3.0 layout at the grade's period (*Baseline of release 3.0
at 1228.8 MHz*). The grade's first layout, V2, and the rebuild of ``dme``,
D1, were built from the working tree in the cache's build folder at the
pinned thread counts. The sign-off runs S27 and S30 ran on clean clones
with empty build folders, S27 of the first release commit ``0617417`` and
S30 of the release commit, and S28 and S31 are the ``--release`` runs of
the two levels.

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - What
     - Result
   * - V1
     - release 3.0 layout of S25 timed by the grade's constraints, both
       modes at SS and FF, by group
     - every group met, least setup +12.5 ps (``clk_ref`` registers)
   * - D1
     - ``dme`` rebuilt with the grade's changes to the flow and constraints
       in place (commit ``c6ce5ba``'s tree)
     - every stage's DEF equal to S25's, final DEF by checksum
   * - V2
     - the grade's first layout, built with the release commit's flow
     - setup +96.9 ps on the flow's extraction, 895 hold buffers
   * - V2 sign-off
     - the sign-off command on V2, ``--out`` of its own, without
       ``--record``
     - 28 checks passed, record failed with no row for the grade (41.3 min)
   * - S27
     - ``make signoff`` of the first release commit ``0617417``, both
       levels
     - ``dme`` signed, SIGNOFF PASS and every script but its listed
       hold-buffer report; the grade stopped before synthesis
   * - S28
     - ``--release`` of ``dme`` on D1's build, ``0617417``'s
       configuration
     - SIGNOFF PASS, 29 checks under the release bars, record included
   * - S30
     - ``make signoff`` of the release commit, both levels
     - see below
   * - S31
     - ``--release`` of ``dme-1229`` on S30's build
     - see below

The grade's layout
------------------

The baseline left nothing to mend at a structure, so V2 took the 3.0 flow
with the grade's settings (plan, Release 3.1, Settings): setup margins of
72 ps after the tree and on global routes, a floor of 81 ps, the ECO
stage's guard at 70.7 ps, SLVT logic cells for the setup repairs, scan
ports timed in ``func`` by the flow, a route-stage hold error of 13.5 ps, an
ECO margin of 7.0 ps and the hold trim pass.

.. list-table::
   :header-rows: 1

   * - Stage of V2
     - Setup, worst, ``clk_ref`` (flow)
     - What the stage did
   * - placement, ideal clocks
     - +95.1 ps
     - SLVT taken by the setup repair
   * - tree
     - +92.9 ps
     - memory clock pins 5.0 ps after to 19.1 ps before their registers
   * - global routes
     - +81.7 ps
     - power recovery downsized 4,789 of 4,790 cells, setup 98.6 to
       87.2 ps; 333 hold buffers
   * - ECO, rounds at 0 and 7.0 ps
     - +97.2 ps at SS after each round
     - 574 buffers in ``func``, 4 in ``shift``
   * - hold trim pass
     - 
     - 2 chains of two buffers on memory inputs, one buffer taken out of
       each; the round after it found nothing under 7.0 ps
   * - final, extracted
     - +96.9 ps
     - no hold end under 0 ps at FF

The trim pass found only two chains of two hold buffers on memory inputs.
In 3.0 the second buffers came from the route stage's rounds on estimates
and from a round straight to the full margin; here the route stage leaves
the memory inputs to the ECO stage, and its first round at 0 ps put a single
buffer on most of them, so few chains formed. The hold-buffer report of V2
finds 895 buffers, 856 needed at 7.0 ps and 350 at 0 ps, 39 unneeded
(4.4%), within the 10% and 1,000 limits. Of the 49 buffers on memory inputs,
43 are needed at the margin.

Two scripts stopped on the grade and were mended. The floorplan check
traced 14 of the 16 chains on V2's placed layout, because the setup repair
had swapped two scan-out gates to SLVT and the check knew the gate by its
LVT name; the scan flush of the same layout passed on all 16. It now takes
the gate at any threshold and drive (commit ``8e73a3f``), and still
catches the bad inputs of CI. The power split by cell kind stopped on a
sum 0.12 um2 off sign-off's area: the kit's Liberty gives the ICG cells
0.70038 um2 and their LEF 0.69984, and 221 of the grade's 259 clock gates
are of those cells, against 9 in 3.0. It now takes every area from the LEF, as sign-off does
(commit ``d055d2f``), and still stops on its cut instance table.

The grade's setup repair also sized up 6 of the 270 spare flops to SDFHx2
and SDFHx4. They stay scan flops of their clocks, and the spare report
keeps every register within 19.9 um of an unused one.

``dme``
-------

D1 rebuilt ``dme`` from the tree that first read ``CLOCK_PERIOD`` and the
grade's settings, with the 3.0 values for ``dme``. Synthesis, floorplan,
scan, global placement, placement, tree and route stages gave DEFs equal to
S25's by checksum, and the final DEF's checksum is that of
``runs/release_3_0_final_def.sha256``.

Power by cell kind
------------------

Workload power at TT and cell area by kind, the grade (V2) beside release
3.0 (S25), by ``make power-kinds GRADE=dme-1229`` with S25's netlist and
sign-off folder named.

.. list-table::
   :header-rows: 1

   * - Kind
     - Power, 3.0
     - Power, grade
     - Cells, 3.0
     - Cells, grade
     - Area, 3.0 (um2)
     - Area, grade (um2)
   * - registers
     - 26.58 mW
     - 29.78 mW
     - 28,013
     - 28,013
     - 10,235.8
     - 10,267.4
   * - clock gates
     - 0.14 mW
     - 0.22 mW
     - 259
     - 259
     - 79.1
     - 164.9
   * - memories, Liberty power
     - 65.11 mW
     - 72.03 mW
     - 20
     - 20
     - 5,778.9
     - 5,778.9
   * - memories, fixed sign-off figures
     - 28.40 mW
     - 28.40 mW
     - 
     - 
     - 
     - 
   * - clock tree buffers and inverters
     - 12.11 mW
     - 14.30 mW
     - 1,965
     - 1,308
     - 532.5
     - 348.3
   * - hold buffers
     - 0.19 mW
     - 0.23 mW
     - 714
     - 895
     - 57.2
     - 69.3
   * - other buffers and inverters
     - 2.73 mW
     - 3.18 mW
     - 24,877
     - 23,608
     - 1,263.3
     - 1,275.8
   * - other logic
     - 7.09 mW
     - 7.89 mW
     - 57,383
     - 56,807
     - 7,171.6
     - 7,135.6
   * - total
     - 142.61 mW
     - 156.29 mW
     - 116,111
     - 113,790
     - 19,849.3
     - 19,771.3

The grade draws 13.68 mW more, 9.6%, against the 11.1% of the clock ratio,
since the memories' fixed figures do not scale. Its leakage at TT is
2.90 mW against 2.88 mW: the SLVT cells, 8,001 or 7.0% with the tree's
buffers, are balanced by the power recovery's smaller cells. Static IR
drop is 1.22% on VDD and 1.76% on VSS.

The first release run
---------------------

S27, ``make signoff`` of ``0617417`` on a clean clone (56 min to its end),
signed ``dme``: SIGNOFF PASS with 28 checks passed and ``--record``, its
final DEF equal to S25's by checksum (``make dme-layout-check``, and its
bad input rejected), and every project script passing but the hold-buffer
report, 16.0% unneeded at 4 ps as in S25. The grade then stopped at once:
the top make had exported ``SYNTH_DIR`` with ``dme``'s synthesis folder,
the grade's make kept it, and found no rule for the grade's netlist. The
grade's compatibility check then had no grade layout to read. In V2 the
grade had been built from a shell without that variable. Commit
``1772b03`` starts each level's make without it, and signs the grade first,
so that its ``--release`` run can start while ``dme`` is signed.

S28 ran the sign-off command's ``--release`` on ``dme`` beside S27, on the
build folder of D1, whose final DEF equals S25's and S27's by checksum, with
the configuration of ``0617417``, which the release commit keeps
unchanged for ``dme``. It gave SIGNOFF PASS with 29 checks under the release
bars, the record check included (62 min, at four jobs beside S27).

The release run
---------------

S30, ``make signoff`` of ``370343c`` on a clean clone, signed the grade
first. Its final DEF came out equal to V2's by checksum, so V2's figures
are the release's. The sign-off command gave SIGNOFF PASS for
``dme-1229`` with 28 checks passed and ``--record``, and every project
script passed on the grade:

::

   SIGNOFF PASS dme-1229: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   clock report func SS: within every limit
   crossing report: 44 failures                     (bad input at a 400 ps budget)
   handoff check shift SS: PASS, 154 ports judged, 0 not judged, 4 untimed, largest difference 0.53 ps, tolerance 2 ps
   hold buffers: 895 in all, 856 needed at 7 ps (350 at 0 ps), 39 unneeded at 7 ps (4.4%): PASS, within 1000 in all and 10% unneeded
   VT SHARE PASS: SLVT 7.0% of cells (limit 25%)
   scan flush: PASS
   spare report: 90 clusters, 1710 cells, 0 failures
   align bench, four states, build/dme-1229/final/dme_top.v: 7 runs passed
   sequence bench, four states, build/dme-1229/final/dme_top.v: 4 runs passed

S30 then signed ``dme``: SIGNOFF PASS with 28 checks passed and
``--record``, whose rows equal S25's, and every project script but the
hold-buffer report, ``hold buffers: 714 in all, 600 needed at 4 ps (349 at
0 ps), 114 unneeded at 4 ps (16.0%): FAIL``, the listed row.
``make dme-layout-check`` found the final DEF equal to release 3.0's and
rejected its bad input, and ``make grade-compatibility`` passed the frozen
check (4 of 4 against ``dme``'s final DEF), the floorplan check with all
20 macros in place and ``lef compare: equal, 161 pins and 1 obstruction,
in the same order``. The target's status was failure on the listed row
alone (113 min in all).

S31 ran the sign-off command's ``--release`` on the grade in S30's clone,
from the moment S30's own run of the grade had passed, beside S30's later
steps. It gave SIGNOFF PASS
with 29 checks under the release bars, the record check included, against
the grade's rows that S30 had written by then (60 min, at four jobs).

.. list-table::
   :header-rows: 1

   * - Figure
     - ``dme``, S25 and S30
     - ``dme-1229``, S30
   * - setup, ``func`` at SS
     - +98.5 ps at 904.2 ps
     - +101.8 ps at 813.8 ps
   * - hold at FF, both modes
     - +1.9 ps
     - +5.4 ps
   * - worst crossing, setup and hold
     - +130.5 ps, +4.6 ps
     - +126.2 ps, +7.3 ps
   * - hold buffers, unneeded at the margin
     - 714, 16.0% at 4 ps
     - 895, 4.4% at 7.0 ps
   * - SLVT share
     - 1.7%
     - 7.0%
   * - workload power at TT
     - 142.61 mW
     - 156.29 mW
   * - static IR drop, VDD and VSS
     - 1.35%, 1.43%
     - 1.22%, 1.76%
   * - placed cells without the taps
     - 116,111
     - 113,790

What failed or went unchecked
-----------------------------

- The first start of S27, on a clone at an earlier hash of the release
  commit whose message misdescribed V2, was stopped by killing its make.
  A shell of its ``signoff-level`` recipe lived on, ran the sign-off
  command on an empty build folder and wrote into the folder of the second
  start, whose sign-off run then refused it. Both were stopped, and S27
  ran again on a new clone and folder.
- The crossing report's check of its own budget line was seen to fail on a
  copy of the grade's report with 904.2 ps in place of 813.8 ps, by hand
  and not through make.
- The hold correlation of V2 gives an ECO margin of 10.5 ps over every
  endpoint and 3.0 ps over the 39,924 endpoints under 20 ps, against the
  7.0 ps that the grade repairs to; the grade's sign-off hold is +5.4 ps.
- ``func`` at TT is timed only by the sign-off command's corner figures.
