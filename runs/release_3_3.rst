Release 3.3 runs
================

Release 3.3 mends the job allocator's room check, derates the memories'
setup and hold checks in every constraint file, and lays out both levels
anew (*Spritsail-DME plan*, Release 3.3). J1 to J4 were built in the
working tree's build folder, J5 and J6 in build folders of their own in the
cache, all at the pinned thread counts. The sign-off run S36 ran on a clean
clone of commit ``0b890fd`` with an empty build folder. That commit adds the
memory input slack report to each level's sign-off and otherwise changes
only a comment of the tree stage, so its layout inputs are those of the
release commit ``23f06db``.

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - What
     - Result
   * - J1, J2
     - ``dme`` and the grade from the mended RTL and derated constraints,
       with 3.2's flow, judged by the sign-off command's ``timing``,
       ``power`` and ``goals`` and by the hold-buffer and clock reports
     - setup and hold met in both modes at SS and FF, every clock limit
       held, ``dme`` 850 hold buffers with 5.6% unneeded, but 143.07 mW
       against ``dme``'s 143.0 mW goal and 156.66 mW against the grade's
       156.5 mW
   * - J3, J4
     - J1 and J2 with the register tree leaves sized down to BUFx8
     - 141.82 and 154.85 mW, setup and hold met, every clock limit held,
       the grade's hold-buffer report passed (899, 6.2% unneeded) and
       ``dme``'s failed (900, 11.9% unneeded)
   * - J5
     - J3 with the hold trim pass over input-port chains
     - 44 buffers taken out, 858 kept with 7.9% unneeded, every clock limit
       held: kept
   * - J6
     - J4 with the same trim pass, in another folder
     - the trim found nothing more, final DEF equal to J4's: kept
   * - S35
     - ``make signoff`` on a clean clone of the release commit
     - cut off by a restart of the build machine during the grade's
       sign-off, after its design, grid, crossings, equivalence, LVS,
       electrical, parasitics, slack, corners and macros checks had passed
   * - S36
     - ``make signoff`` on a clean clone of ``0b890fd``, 168 min
     - SIGNOFF PASS for both levels, final DEFs equal to J4 and J5 by
       checksum, every project script passed but the grade's spare report

Cause and fix
-------------

Power. J1 drew 0.15 mW more than S32 and J2 0.37 mW more than S30, spread
over registers, other logic and buffers, with the clock tree about level.
Timed on J1's sign-off wires and activity, every larger flop made an x1
would have saved only 0.13 mW, while the tree's 966 BUFx12f leaves drew
3.3 mW inside themselves, of the 4.3 mW of all its BUFx12f. The same session with BUFx8 leaves read 1.29 mW
less, with the slowest leaf edge at 44 ps at TT, and BUFx6f leaves 1.58 mW
less at 53 ps. The tree stage now puts a BUFx8 at each leaf, the smaller
step, before it takes the register mean for the memory clock lead.

Hold buffers. The slower leaves moved ``dme``'s ``clk_ref`` register mean
from 279.5 to 286.8 ps at SS. The route stage repairs input ports on the
global-route estimate at a margin found on earlier layouts, and on J3 it
left 62 buffers beyond the need on port chains, which the trim pass, then
limited to memory inputs, passed by. The trim now also takes chains fed by
an input port's buffer, and on J5 it took 44 out and the ECO stage's last
rounds added none back.

Memory checks. With the check derate, the memory inputs are repaired against
55 ps. J1 kept 80 buffers on memory inputs where S32 kept 14, and J5 38, of
which 29 are needed at the 7.0 ps margin.

Spare reach. The spare reach step at the end of placement left every
register of both levels within 19.7 um of a spare flop of its clock. The
tree stage's legalization then moved 229 of the grade's 270 spare flops by
up to 28.8 um and its registers by up to 30.1 um, and the route stage moved
none of them by more than 1.2 um, so the grade's spare report failed in
S36. ``dme`` passed with 19.98 um. Neither layout was rerun for it. The
spare reach step is to run again at the end of the tree stage, and the miss
stands in the sign-off configuration's pending items.

Sign-off
--------

S36 ended in SIGNOFF PASS for both levels::

  SIGNOFF PASS dme-1229: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS dme: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
  grade layout: final DEF equal to the release layout's by checksum
  hand-off LEF: every pin and the obstruction equal to the grade's
  registers over 20.0 um from an unused spare flop of their clock: 57 of 28013
  spare report: 90 clusters, 1710 cells, 1 failures

The lock check is not applicable in a clone outside the project's folder.
It passed on the same sources in the working tree's source run. The
memory inputs at sign-off, by ``make memory-hold``, worst by pin kind in
``func`` (``shift`` gives the same hold figures):

.. list-table::
   :header-rows: 1

   * - Pin
     - Pins
     - ``dme`` hold at FF (ps)
     - grade hold at FF (ps)
     - ``dme`` setup at SS (ps)
     - grade setup at SS (ps)
   * - ``wdata_in``
     - 1,024
     - 6.7
     - 5.5
     - 378.4
     - 228.9
   * - ``raddr_in``
     - 112
     - 6.2
     - 5.9
     - 565.3
     - 492.5
   * - ``waddr_in``
     - 112
     - 8.5
     - 5.8
     - 1,250.4
     - 1,098.7
   * - ``ren_in``, ``wen_in``
     - 32
     - 8.9
     - 7.1
     - 575.5
     - 504.2
   * - ``addr_in``, ``ce_in``, ``we_in``, ``wd_in``
     - 168
     - 28.5
     - 9.9
     - 2,674.0
     - 2,332.8

``dme`` has 4 memory pins under the 7.0 ps margin in each mode and the
grade 31, every one with positive slack. Release 3.2 is not comparable here, since its memory checks were
50 ps.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``dme``, S32
     - ``dme``, S36
     - grade, S30
     - grade, S36
   * - setup at SS, ``func``
     - +98.9 ps
     - +90.7 ps
     - +101.8 ps
     - +101.9 ps
   * - hold at FF
     - +5.8 ps
     - +5.6 ps
     - +5.4 ps
     - +3.3 ps
   * - workload power at TT
     - 142.92 mW
     - 141.81 mW
     - 156.29 mW
     - 154.85 mW
   * - hold buffers, unneeded at 7.0 ps
     - 710, 5.9%
     - 858, 7.9%
     - 895, 4.4%
     - 899, 6.2%
   * - ``clk_ref`` insertion at SS
     - 318.5 ps
     - 299.4 ps
     - 283.5 ps
     - 303.4 ps
   * - hold correlation ECO margin, every endpoint and those under 20 ps
     - 9.5, 3.0 ps
     - 10.0, 8.0 ps
     - 10.5, 3.0 ps
     - 15.0, 4.0 ps
   * - farthest register from a spare flop of its clock
     - 19.9 um
     - 19.98 um
     - 19.9 um
     - 22.25 um
   * - placed cells
     - 116,586
     - 115,265
     - 113,790
     - 113,876

Not run or not met. The sign-off command's ``--release`` runs were not made
on S36's builds. The grade's spare report failed, as above. The hold
correlation of both layouts asks for more ECO margin than the 7.0 ps used,
and the ECO stage was not rerun, since sign-off hold is met. The memory
clock leads stay short of the plan's 40 ps (pending items).
