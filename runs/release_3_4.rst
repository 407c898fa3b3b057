Release 3.4 runs
================

Release 3.4 lays out both levels anew from the RTL and constraints of 3.3
so that the spare reach holds after every stage that moves cells and the
memory clock lead comes back (*Spritsail-DME plan*, Release 3.4). M1, M2,
M4 and M5 were built in the working tree's build folder from copies of
S36's stage databases, M3 in a folder of its own from S36's netlist, all at
the pinned thread counts. The sign-off run S37 ran on a clean clone of
commit ``25f98ce`` with an empty build folder.

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - What
     - Result
   * - M1
     - ``dme`` with the spare reach step after the tree and route stages,
       four stand-ins and the pad rule on the earliest-led memory
     - leads of 45.0 to 52.4 ps at SS, every clock limit held, spare
       report passed, 846 hold buffers with 2.7% unneeded
   * - M2
     - the grade as M1, on the memory branch in place of the feed
     - ``clk_ref`` skew 80.7 ps at SS, over the 80 ps limit: not kept
   * - M3
     - M2 with the skew bound on the pads, in another folder
     - one pad on the ``clk_ref`` branch, leads of 38.4 to 44.7 ps at SS,
       every clock limit held, spare report passed, 759 hold buffers with
       4.3% unneeded
   * - M4
     - M1 with the skew bound, which adds no pad on ``dme``
     - the pads and reports of M1; sign-off ``timing``, ``power`` and
       ``ir`` passed, 141.82 mW: kept
   * - M5
     - M3 in the grade's own folder
     - final DEF equal to M3's by checksum; sign-off ``timing``, ``power``
       and ``ir`` passed, 155.51 mW: kept
   * - M6, M7
     - M4 and M5 with the spare reach step taking each register's own
       clock and moving flops by whole sites and rows
     - stopped at placement, since the legalization put one or two moved
       spare flops back in each of the four passes
   * - S37
     - ``make signoff`` on a clean clone of ``25f98ce``, 153 min
     - SIGNOFF PASS for both levels, final DEFs equal to M4 and M5 by
       checksum, every project script passed

Cause and fix
-------------

Spare reach. In S36 the setup repair of the grade's tree stage placed the
cells again and moved 229 of its 270 spare flops by up to 28.8 um, after a
spare reach step that ran at the end of placement only. The step now runs
after the last legalization of placement, the tree stage and the route
stage, and measures again after each of its own legalizations. In M1 to M5
the repairs of the tree stage did not place the cells again, and the step
found every register within 19.66 um at the end of each stage and moved
no spare flop there. The spare report of the final layout gives 19.9 um on
``dme`` and 19.8 um on the grade.

The two figures differ because the step lists a clock's registers from the
timer's register list for that clock, and the flow's constraints generate
the divided clocks from ``clk_ref``, so the ``clk_ref`` list holds every
register and spare flop. A ``clk_ref`` register is then measured to the
nearest spare flop of any clock. M6 and M7 took each register's own clock,
as the report does, and found ``clk_ref`` registers up to 19.93 um from a
spare flop of their clock at the end of placement. The step then moved five
spare flops on ``dme`` and two on the grade, rounded up to whole sites and
rows, but the legalization put one of ``dme``'s and both of the grade's
back where they stood in each of the four passes. Both runs were stopped
at placement and the step kept as it is. The report is the judge and passes.

Lead of ``dme``. Three stand-ins, about 44 ps, left ``dme``'s memories 32.4
to 40.5 ps ahead of the register mean at the tree stage of S36 with no pad,
since the balance and the branch's BUFx6f leaves lose about 10 ps of the
stand-ins' delay. A pad can only take a lead down, and the old rule padded
on the mean lead to within three quarters of a pad. With four stand-ins M1
led by 42.4 to 51.4 ps at the tree stage with one pad on the ``clk_ref``
branch, and by 45.0 to 52.4 ps in the final layout. The pad rule now keeps
the earliest-led memory 2 ps over ``MEMORY_CLOCK_LEAD``.

Lead of the grade. The grade's feed of release 1.2 led by 12.8 to 30.6 ps.
On the branch, M2 led by 38.3 to 54.4 ps at the tree stage with no pad, and
its ``clk_ref`` memories came 55.7 ps ahead of the mean after routing, with
the latest register 25 ps after it, so the ``clk_ref`` skew came to 80.7 ps.
A branch is now also padded while its clock's skew, from the latest register
to the earliest memory, stands over 70 ps on the estimate. In M3 the
``clk_ref`` branch took one pad for it and led by 38.4 to 41.9 ps, 1.6 ps
short of the plan's 40 ps, with a skew of 66.0 ps.

Hold buffers. The earlier memories need fewer buffers on their inputs.
``dme`` keeps 13 there, 11 needed at 7.0 ps, against 38 and 29 in S36, and
the grade 34, 21 needed, against 80 and 47.

Sign-off
--------

S37 ended in SIGNOFF PASS for both levels, and every project script
passed on both::

  SIGNOFF PASS dme-1229: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS dme: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
  grade layout: final DEF equal to the release layout's by checksum
  hand-off LEF: every pin and the obstruction equal to the grade's
  registers over 20.0 um from an unused spare flop of their clock: 0 of 28013
  spare report: 90 clusters, 1710 cells, 0 failures
  hold buffers: 846 in all, 823 needed at 7 ps (278 at 0 ps), 23 unneeded at 7 ps (2.7%): PASS, within 1000 in all and 10% unneeded
  memory hold: worst 5.3 ps at raddr_in in func, 12 pin checks under 7.0 ps

The spare report and the hold buffers lines above are ``dme``'s. The lock
check is not applicable in a clone outside the project's folder. The
mutant results equal S36's, 29 of 30 and 18 of 20 in the control, with the
same three survivors.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - ``dme``, S36
     - ``dme``, S37
     - grade, S36
     - grade, S37
   * - setup at SS, ``func``
     - +90.7 ps
     - +103.6 ps
     - +101.9 ps
     - +90.3 ps
   * - hold at FF, ``func``
     - +5.6 ps
     - +4.1 ps
     - +3.3 ps
     - +5.1 ps
   * - workload power at TT
     - 141.81 mW
     - 141.82 mW
     - 154.85 mW
     - 155.51 mW
   * - memory clock lead at SS
     - 31.9 to 44.1 ps
     - 45.0 to 52.4 ps
     - 12.8 to 30.6 ps
     - 38.4 to 44.7 ps
   * - memory clock lead at FF
     - 20.5 to 28.0 ps
     - 26.6 to 34.3 ps
     - not listed
     - 23.0 to 29.0 ps
   * - ``clk_ref`` insertion at SS
     - 299.4 ps
     - 314.8 ps
     - 303.4 ps
     - 304.6 ps
   * - largest domain skew
     - 56.7 ps
     - 63.7 ps
     - 49.6 ps
     - 67.0 ps
   * - hold buffers, unneeded at 7.0 ps
     - 858, 7.9%
     - 846, 2.7%
     - 899, 6.2%
     - 759, 4.3%
   * - buffers on memory inputs, needed at 7.0 ps
     - 38, 29
     - 13, 11
     - 80, 47
     - 34, 21
   * - worst memory input hold at FF
     - 6.2 ps
     - 5.3 ps
     - 5.5 ps
     - 5.9 ps
   * - hold correlation ECO margin, every endpoint and those under 20 ps
     - 10.0, 8.0 ps
     - 11.5, 5.0 ps
     - 15.0, 4.0 ps
     - 10.5, 3.0 ps
   * - farthest register from a spare flop of its clock
     - 19.98 um
     - 19.9 um
     - 22.25 um
     - 19.8 um
   * - placed cells
     - 115,265
     - 115,574
     - 113,876
     - 113,537

The memories now lead by more, so the memory read paths gain setup and the
memory input hold checks lose less to the clock. The worst memory input
hold on ``dme`` is lower than in S36 since fewer hold buffers stand there,
with 6 pins under the 7.0 ps margin in each mode against 4, every one with
positive slack.

Not run or not met. The sign-off command's ``--release`` runs were not made
on S37's builds. The grade's ``clk_ref`` memories stay up to 1.6 ps short of
the plan's 40 ps (pending items). The hold correlation of ``dme`` asks for
an ECO margin of 11.5 ps over every endpoint against the 7.0 ps used, and
the ECO stage was not rerun, since sign-off hold is met. The spare reach
step's measure of ``clk_ref`` registers stays as M6 and M7 found it.
