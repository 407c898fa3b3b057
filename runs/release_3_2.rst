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
levels on S32's builds.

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
     - see below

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
   * - hold buffers, unneeded at the margin
     - 714, 16.0% at 4 ps
     - 772, 7.3% at 7.0 ps
     - 699, 5.4% at 7.0 ps
   * - memory-input buffers, needed at the margin
     - 139, 52 at 4 ps
     - 66, 41 at 7.0 ps
     - 6, 5 at 7.0 ps
   * - memory leads at SS, ``clk_ref``, ``clk_div2``, ``clk_div4``
     - 14.4 to 26.4, 16.2 to 26.7, 16.9 to 21.2 ps
     - 15.1 to 26.0, 21.0 to 35.1, 13.7 to 17.3 ps
     - 57.1 to 61.5, 43.2 to 44.3, 38.5 to 38.9 ps
   * - memory leads at FF, same order
     - 6.3 to 18.2, 7.1 to 17.4, 7.4 to 13.7 ps
     - 7.3 to 16.7, 10.2 to 22.4, 5.8 to 9.6 ps
     - 32.2 to 37.1, 24.1 to 26.6, 24.0 to 24.5 ps
   * - register means at SS, same order
     - 282.0, 289.2, 283.9 ps
     - 294.9, 297.3, 290.8 ps
     - 310.6, 302.8, 302.4 ps
   * - insertion at SS, same order (limits 350, 420, 420 ps)
     - 293.4, 299.5, 289.9 ps
     - 304.9, 303.2, 301.3 ps
     - 318.6, 306.2, 305.4 ps
   * - largest domain skew at SS (limit 80 ps)
     - 43.9 ps, ``scan_clk``
     - 41.7 ps, ``scan_clk``
     - 69.4 ps, ``clk_ref`` and ``scan_clk``
   * - crossing-pair skew at SS (limit 80 ps)
     - -22.2 to 15.3 ps
     - -13.3 to 14.9 ps
     - -17.3 to 16.0 ps
   * - setup on the flow's extraction, ``func`` at SS, ``clk_ref``
     - 
     - +83.2 ps
     - +92.0 ps

The branch is kept: every clock limit holds in both modes at SS and FF, the
buffers needed on memory inputs fall from 41 to 5 and the buffers in all
from 772 to 699 against the control. The registers end 13.6 to 28.6 ps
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
- Pads after the head come in steps of about 15 ps, so the lead of each
  clock's memories is set to within that step, not to 40 ps exactly, and
  the memories of one clock differ by up to 4.9 ps.
