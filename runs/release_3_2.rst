Release 3.2 runs
================

Release 3.2 rebuilds ``dme`` as a new base layout that repairs hold at the
figures of S25's own correlation, and tries one new memory clock feed, a
branch of each clock's own (*Spritsail-DME plan*, Release 3.2). The grade
``dme-1229`` stays the layout of run S30. The control H1 and the trials H2
and H3 were built from the working tree in build folders of their own in
the cache, at the pinned thread counts, and judged through the ECO stage.
The sign-off run S32 ran on a clean clone of the release commit with an
empty build folder, and S33 and S34 are the ``--release`` runs of the two
levels on S32's builds. ``make dme-layout-check``, which held ``dme`` to
S25's final DEF in release 3.1 (*Release 3.1 runs*), is retired, since
``dme`` now changes by design; ``make grade-layout-check`` holds the grade
to S30's in its place.

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - What
     - Result
   * - H1
     - control: the 3.2 hold settings with 3.0's tree
       (``MEMORY_CLOCK_BRANCH=0``), through the ECO stage, its reports, and
       the sign-off command's ``slack`` and ``clocks`` checks
     - every clock limit held, 772 hold buffers, 7.3% unneeded at 7.0 ps
   * - H2
     - first branch trial, the memory pins of each clock on a branch of
       their own
     - every clock limit held, 770 hold buffers, 12.9% unneeded: the report
       failed
   * - G2
     - the grade rebuilt in the working tree's build folder with H2's scripts
     - final DEF equal to S30's (``make grade-layout-check``), its bad input
       rejected
   * - H3
     - second branch trial, H2 with the memory inputs left to the ECO stage
       in every hold repair of the route stage (``MEMORY_HOLD_AT_ECO=1``),
       and the sign-off command's ``slack``, ``clocks`` and ``power``
     - every clock limit held, 699 hold buffers, 5.4% unneeded, but
       143.01 mW against the 143.0 mW goal
   * - H1 power
     - the sign-off command's ``power`` on the control
     - 143.56 mW, over the goal
   * - H4
     - third branch trial, H3 with two stand-ins for the lead
     - 787 hold buffers, ``scan_clk`` skew over its limit in ``shift`` at SS:
       not kept
   * - H5
     - power fix of H3, the branch trees built from BUFx4f and BUFx6f
     - 999 hold buffers, 10.0% unneeded: not kept
   * - H6
     - power fix of H3, each branch leaf a BUFx6f after the register tree
       stands
     - every clock limit held, 710 hold buffers, 5.9% unneeded, 142.92 mW:
       kept
   * - S32
     - ``make signoff`` of the release commit, both levels
     - see below
   * - S33, S34
     - ``--release`` of ``dme-1229`` and ``dme`` on S32's builds
     - SIGNOFF PASS for each, 29 checks under the release bars

Control H1
----------

H1 is the 3.0 flow with the settings of 3.2 alone: a route-stage hold error
of 13.5 ps, ECO rounds at 0 and 7.0 ps in each mode at FF with a setup
session at SS after each, the hold trim pass and the scan ports timed in
``func``. Its netlist is S25's, since the scan ports' delays in ``func``
changed nothing in synthesis. The ECO rounds added 48 and 445 buffers in
``func`` and none in ``shift``, and the trim pass found one chain of two on
a memory input and took one buffer out. The hold-buffer report passes at
7.0 ps, where S25's failed at 4 ps.

::

  hold buffers: 772 in all, 716 needed at 7 ps (298 at 0 ps), 56 unneeded at 7 ps (7.3%): PASS, within 1000 in all and 10% unneeded
  - memory inputs, behind the memories' 50 ps hold time: 58 sinks, 66 buffers, 41 needed at 7 ps (6 at 0 ps)

The need is below the plan's estimate of about 850 at 7.0 ps, since 3.0's
tree keeps the memory leads of S25 and the ECO stage now repairs ports and
scan links on extracted wires. The clock report, the spare report (farthest
register 19.9 um from a spare flop of its clock) and the scan check (16
chains of 1,137 to 1,887 flops, flush passed) are within every limit.

Memory branch H2
----------------

Each clock's memory clock pins move onto a branch whose first buffer, a
BUFx16f, stands beside the clock's root gate. The tree stage builds each
branch's own balanced tree first, then puts three tree buffers after each
head for the lead, 14.5 to 15.0 ps each at SS, leaves the branches out of
the register tree, and builds that tree. The register tree is balanced
against the time behind each head, so that the registers end about the
stand-in delay later than the branch. The stand-ins then come out, each
head moves back onto its root gate's net where the tree had hung it on a
leaf, and tree buffers are added after the head, one at a time, until the
memories lead the register mean by 40 ps within three quarters of a pad's
delay. At the tree stage the leads were 39.0 ps on ``clk_div4`` with one pad,
42.2 ps on ``clk_div2`` with none and 51.1 ps on ``clk_ref`` with one. No
clock gate is added.

Every clock limit held and the memory inputs needed 5 buffers at 7.0 ps
against H1's 41, but the hold-buffer report failed.

::

  hold buffers: 770 in all, 671 needed at 7 ps (279 at 0 ps), 99 unneeded at 7 ps (12.9%): FAIL, 12.9% unneeded over the limit of 10%
  - memory inputs, behind the memories' 50 ps hold time: 45 sinks, 70 buffers, 5 needed at 7 ps (0 at 0 ps)

The route stage had put 25 chains of hold buffers on the sample buffer's
write data, where H1's route stage put none. The setup repair on global
routes repairs the hold that it meets as well, and it inserted 85 hold
buffers there, against 8 in H1, before the route stage's own hold steps,
which leave memory inputs to the ECO stage, had cut them. The memory inputs
then met 7 ps on extracted wires with only 6 pins under it in ``func`` at
FF, and the report found 65 of the 70 buffers there unneeded. H3 sets the
memory exception before the setup repair, so that every hold repair of the
route stage leaves the memory inputs to the ECO stage. In H1 the route stage
put no buffer on a memory input, so the setting leaves the control's method
as it was.

Memory branch H3
----------------

H3 is H2 with ``MEMORY_HOLD_AT_ECO=1``. The tree stage was the same as
H2's. The route stage's hold repair added 331 buffers, none of them inside
the setup repair, the ECO rounds 22 and 343 in ``func`` and none in
``shift``, and the trim pass found one chain on a memory input.

::

  hold buffers: 699 in all, 661 needed at 7 ps (265 at 0 ps), 38 unneeded at 7 ps (5.4%): PASS, within 1000 in all and 10% unneeded
  - memory inputs, behind the memories' 50 ps hold time: 8 sinks, 6 buffers, 5 needed at 7 ps (0 at 0 ps)
  clock report func SS: within every limit
  clock report func FF: within every limit
  clock report shift SS: within every limit
  clock report shift FF: within every limit

.. list-table::
   :header-rows: 1

   * - Figure
     - S25 (3.0)
     - H1, control
     - H3, branch
     - H6, branch, small leaves
   * - hold buffers, unneeded at the margin
     - 714, 16.0% at 4 ps
     - 772, 7.3% at 7.0 ps
     - 699, 5.4% at 7.0 ps
     - 710, 5.9% at 7.0 ps
   * - memory-input buffers, needed at the margin
     - 139, 52 at 4 ps
     - 66, 41 at 7.0 ps
     - 6, 5 at 7.0 ps
     - 14, 6 at 7.0 ps
   * - memory leads at SS, ``clk_ref``, ``clk_div2``, ``clk_div4``
     - 14.4 to 26.4, 16.2 to 26.7, 16.9 to 21.2 ps
     - 15.1 to 26.0, 21.0 to 35.1, 13.7 to 17.3 ps
     - 57.1 to 61.5, 43.2 to 44.3, 38.5 to 38.9 ps
     - 53.7 to 57.3, 35.7 to 39.4, 48.8 to 49.5 ps
   * - memory leads at FF, same order
     - 6.3 to 18.2, 7.1 to 17.4, 7.4 to 13.7 ps
     - 7.3 to 16.7, 10.2 to 22.4, 5.8 to 9.6 ps
     - 32.2 to 37.1, 24.1 to 26.6, 24.0 to 24.5 ps
     - 33.4 to 37.0, 21.0 to 25.6, 33.0 to 33.5 ps
   * - register means at SS, same order
     - 282.0, 289.2, 283.9 ps
     - 294.9, 297.3, 290.8 ps
     - 310.6, 302.8, 302.4 ps
     - 311.5, 304.5, 303.9 ps
   * - insertion at SS, same order (limits 350, 420, 420 ps)
     - 293.4, 299.5, 289.9 ps
     - 304.9, 303.2, 301.3 ps
     - 318.6, 306.2, 305.4 ps
     - 318.5, 308.1, 306.5 ps
   * - largest domain skew at SS (limit 80 ps)
     - 43.9 ps, ``scan_clk``
     - 41.7 ps, ``scan_clk``
     - 69.4 ps, ``clk_ref`` and ``scan_clk``
     - 64.3 ps, ``clk_ref`` and ``scan_clk``
   * - crossing-pair skew at SS (limit 80 ps)
     - -22.2 to 15.3 ps
     - -13.3 to 14.9 ps
     - -17.3 to 16.0 ps
     - -15.7 to 15.0 ps
   * - sign-off setup in ``func`` at SS, hold at FF
     - +98.5 ps, +1.9 ps
     - +81.2 ps, +3.5 ps
     - +103.9 ps, +5.5 ps
     - +98.9 ps, +5.8 ps (S32)
   * - workload power at TT (goal 143.0 mW)
     - 142.61 mW
     - 143.56 mW
     - 143.01 mW
     - 142.92 mW

H3 met the plan's test for keeping the branch: every clock limit holds in
both modes at SS and FF, the buffers needed on memory inputs fall from 41 to
5 and the buffers in all from 772 to 699 against the control. The registers end 13.6 to 28.6 ps
later than S25's, less than B4's 90 ps, since no upper net of the register
tree carries a memory pin. The domain skew of ``clk_ref`` rises to 69.4 ps,
its memories leading by up to 61.5 ps, since the last pad came within three
quarters of a pad's delay of the lead at the tree stage and the routed
branch came out earlier than estimated. The ``clk_ref`` insertion keeps
31.4 ps under its limit.

Trials H4 to H6
---------------

H3 was the best of the lead trials but drew 143.01 mW at the workload,
0.01 mW over the goal, and the control 143.56 mW, since its power recovery
was skipped when its setup on global routes, 80.0 ps, was under the 90 ps
floor. H3's clock power was 12.64 mW against S25's 12.25 mW. Its register
tree drew 0.24 mW less than S25's, and the 48 buffers of its branch trees,
all BUFx12f and BUFx16f, drew 0.60 mW for 36 memory pins, the leaves of
``clk_ref`` 23 uW each.

H4, the third and last trial of the lead, stood two buffers in for the lead
in place of three, to build the register tree earlier. The registers came
as late as in H3 (319.7 ps at the tree stage), the ``clk_div4`` memories led
by only 18.0 ps, the layout took 787 hold buffers, more than the control,
and ``scan_clk``'s skew went over its limit in ``shift`` at SS. It is not
kept.

H5 and H6 are power fixes of H3, beyond the three trials of the lead. H5
built the branch trees from BUFx4f and BUFx6f. The register tree then came
30 ps earlier, at a mean of 287 ps, but the memories lost their lead, and
the layout took 999 hold buffers, 187 of them on memory inputs, with 10.0%
unneeded. H6 keeps H3's branch trees and takes a BUFx6f for each of the 36
leaves after the register tree stands, before the pads. The leaves came
about 5 ps slower, the ``clk_div4`` branch needed no pad, and the route
stage's power recovery downsized 5,392 cells against H3's 5,052.

::

  hold buffers: 710 in all, 668 needed at 7 ps (282 at 0 ps), 42 unneeded at 7 ps (5.9%): PASS, within 1000 in all and 10% unneeded
  - memory inputs, behind the memories' 50 ps hold time: 17 sinks, 14 buffers, 6 needed at 7 ps (1 at 0 ps)
  clock report func SS: within every limit
  clock report func FF: within every limit
  clock report shift SS: within every limit
  clock report shift FF: within every limit
  PASS  power        3 of 3 items passed, 796 s
  figures: power_mw=142.92

Release run S32
---------------

S32 is ``make signoff`` on a clean clone of the release commit ``a1819b4``
with an empty build folder (111 min). It built and signed the grade, then
``dme``, ran every project script on each, then the grade's checksum and
``dme``'s compatibility with the grade. The target's status is success.

::

  SIGNOFF PASS dme-1229: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS dme: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  hold buffers: 710 in all, 668 needed at 7 ps (282 at 0 ps), 42 unneeded at 7 ps (5.9%): PASS, within 1000 in all and 10% unneeded
  crossing report budget line of another period: rejected
  grade layout: final DEF equal to release 3.1's by checksum
  grade layout check bad input: rejected
  PASS  frozen       4 of 4 items passed, 149 s
  pass macro_places: 20 macros against 20 of build/dme-1229/final/dme_top.def; 0 moved or turned []; 0 in one layout only []
  lef compare: equal, 161 pins and 1 obstruction, in the same order

``dme``'s final DEF is H6's byte for byte, and its checksum is committed in
``release_3_2_final_def.sha256``. The grade's is S30's. The crossing
report's budget-line check rejected a copy of each level's report with its
period changed, through make. The hold correlation of the new layout gives
a route-stage threshold of 13.5 ps and an ECO margin of 9.5 ps over every
endpoint and 3.0 ps over the 39,971 endpoints under 20 ps. Sign-off hold is
+5.8 ps in both modes at FF, so the ECO stage was not rerun at the
correlation's margin. At 9.5 ps the need would be near 880 buffers, under
the 1,000 limit, by the plan's rate of about 85 buffers per ps from 668 at
7.0 ps.

.. list-table::
   :header-rows: 1

   * - Figure of ``dme``
     - S25 (3.0)
     - S32 (3.2)
   * - setup in ``func`` at SS, in ``shift`` at SS
     - +98.5 ps, +5,574.8 ps
     - +98.9 ps, +5,650.1 ps
   * - hold at FF, both modes
     - +1.9 ps
     - +5.8 ps
   * - worst crossing, setup at SS and hold at FF
     - +130.5 ps, +4.6 ps
     - +156.3 ps, +7.1 ps
   * - IR drop, VDD and VSS
     - 1.35%, 1.43%
     - 1.13%, 1.45%
   * - SLVT share
     - 1.7%
     - 1.8%
   * - Liberty models against the netlist
     - at most 0.56 ps
     - at most 0.82 ps
   * - scan chains
     - 16 of 1,137 to 1,887 flops
     - 16 of 1,137 to 1,887 flops, flush passed
   * - farthest register from a spare flop of its clock
     - 19.9 um
     - 19.9 um
   * - spare flops of another size than SDFHx1
     - not counted
     - 5, all still scan flops of their clocks

Power and area by cell kind, from S32's sign-off beside S30's build of the
release 3.0 layout (``make power-kinds``, whose bad input was rejected):

.. list-table::
   :header-rows: 1

   * - Kind
     - Power (mW), release 3.0
     - Power (mW), release 3.2
     - Power (mW), difference
     - Cells, release 3.0
     - Cells, release 3.2
     - Cells, difference
     - Cell area (um2), release 3.0
     - Cell area (um2), release 3.2
     - Cell area (um2), difference
   * - Registers
     - 26.58
     - 26.61
     - +0.03
     - 28,013
     - 28,013
     - 0
     - 10,235.8
     - 10,240.2
     - +4.4
   * - Clock gates
     - 0.14
     - 0.12
     - -0.02
     - 259
     - 259
     - 0
     - 79.1
     - 79.2
     - +0.1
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
     - 12.11
     - 12.41
     - +0.30
     - 1,965
     - 2,041
     - +76
     - 532.5
     - 546.8
     - +14.3
   * - Hold buffers
     - 0.19
     - 0.17
     - -0.02
     - 714
     - 710
     - -4
     - 57.2
     - 55.2
     - -2.0
   * - Port buffers
     - 0.03
     - 0.03
     - 0.00
     - 157
     - 157
     - 0
     - 11.5
     - 11.5
     - 0.0
   * - Other buffers and inverters
     - 2.73
     - 2.76
     - +0.03
     - 24,877
     - 25,224
     - +347
     - 1,263.3
     - 1,309.2
     - +45.9
   * - Other logic
     - 7.09
     - 7.09
     - 0.00
     - 57,383
     - 57,439
     - +56
     - 7,171.6
     - 7,180.1
     - +8.5
   * - Spare flops
     - 0.22
     - 0.22
     - 0.00
     - 270
     - 270
     - 0
     - 98.4
     - 98.5
     - +0.1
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
     - 142.61
     - 142.92
     - +0.31
     - 124,158
     - 124,633
     - +475
     - 25,628.2
     - 25,699.6
     - +71.4

The clock tree draws 0.30 mW more. The memory branches' 52 buffers draw
0.54 mW, and the register tree's 1,989 buffers draw 0.24 mW less than
3.0's 1,965.

Release runs S33 and S34
------------------------

S33 is ``--release`` of ``dme-1229`` and S34 of ``dme``, each on S32's build
in S32's clone, with an output folder of its own, at four jobs.

::

  SIGNOFF PASS dme-1229: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS dme: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

S33 took 58 min beside S32's ``dme`` level, and S34 77 min beside S32's
scripts and a CI run. Both passed the record check against S32's
``runs/signoff.csv``.

What failed or went unchecked
-----------------------------

- H2 failed the hold-buffer report, as above.
- A first run of the branch script put one buffer beside each memory and
  padded each with small buffers, whose measured delay on the first pass
  was too small to divide by. It reached 894 pads on its second pass and was
  stopped; the branch trees were then left to the tree builder.
- The spare report and the scan check of H3 stopped first on stage stamps,
  when three makes ran in one build folder at once, and passed when run
  alone.
- A CI run of the record commit ``a4f10ef``, beside S34, passed in
  20.5 min, over CI's 20-minute aim; run alone it takes about 12 min (see
  the README).
- Pads after the head come in steps of about 15 ps, so the lead of each
  clock's memories is set to within that step, not to 40 ps exactly, and
  the memories of one clock differ by up to 4.9 ps.
