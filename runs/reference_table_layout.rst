Layouts of the release 1.1 reference table
==========================================

Release 1.1 holds the reference taps still behind 256 word clock gates and
reads them through a registered 64-bit column select (commit ``23aebc3``).
Three runs judged the change before the release run, all from the same
synthesis on the unchanged outline, pins, memories, grid and bumps.

P3 is the placement of commit ``5c48c55``'s RTL with the 1.0 stitch. T4 is
the same layout routed to GDS, with a full run of the sign-off command on it.
T5 stitches each word's 32 flops together (commit ``7fd775c``) and was routed
to GDS in a scratch build folder.

Placement
---------

Synthesis gave 103,992 standard cells and 20 memories, 3,130 more than
release 1.0, and 21,975.9 um2 of cell and macro area (21,445.9 in 1.0). The
reference table alone grew from 10,553 to 12,928 cells in a synthesis with
the units kept (the command of ``unit_size.rst``, 103,875 cells against
103,992 flat), well under the review's estimate of 8,400 more, because
synthesis decoded the select index into a few wide AND-OR cells in place of
a tree of 2:1 selects. Placement added 6,415 cells, against 4,409 in release 1.0.
The select index and the write data, each bit of which now reaches 256
flops, are the new nets of high fan-out.

The select path runs from the index register through the index decode, four
buffer levels and three AND-OR levels into the column register, 16 cells in
all::

  select path place: worst setup slack 116.5 ps, best 9365.2 ps over the 64 column bits   (P3)
  select path place: worst setup slack 121.8 ps, best 9365.2 ps over the 64 column bits   (T5)

It is no longer the worst path of ``clk_ref``: the worst placed slack is
+98.1 ps on the ``msg_out_ready`` input, against +122.6 ps in the 1.0
placement of run S6.

Hold buffers on the scan links
------------------------------

T4 routed clean with no overflow and passed every check of the sign-off
command except ``record``, which compares the figures with release 1.0's.
It had 4,844 hold buffers, 1,426 more than run S5. The hold-buffer report
put 4,112 of them on scan-stitch links, 3,257 of those on the SI pins of
table flops::

  hold buffers func FF: 4844 buffers, 4065 chains, 4093 sinks (1 untimed), 27967 scan links
  scan links between flops on two leaf buffers of one tree: 16321 links, 3702 chains, 4099 buffers,
    567 chains and 568 buffers needed

The chains were stitched by each flop's own place, so most links of the
table ran between flops of two word gates, whose branches part above the
gate and arrive up to some 30 ps apart. The stitch now gives a word's 32
flops the word's centre as their place, so they follow one another on one
gate's branch and only the first and last link of each word crosses to
another. The same stitch also had to follow a word gate up to the
``clk_ref`` root gate to find a flop's tree, or it counted 259 trees for 16
chains.

T5 has 2,707 hold buffers, 74 of them on table SI pins, and 163 in the
table in all::

  hold buffers func FF: 2707 buffers, 1881 chains, 1907 sinks (1 untimed), 27967 scan links
  scan links between flops on two leaf buffers of one tree: 9783 links, 1060 chains, 1162 buffers,
    8 chains and 8 buffers needed

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - S6 (1.0)
     - T4
     - T5
   * - synthesized cells
     - 100,862
     - 103,992
     - 103,992
   * - placed cells
     - 105,271
     - 110,407
     - 110,485
   * - routed cells
     - 109,327
     - 116,450
     - 114,291
   * - hold buffers
     - 3,418
     - 4,844
     - 2,707
   * - worst setup, final stage (ps)
     - +105.6 (sign-off)
     - +61.9, sign-off +72.7
     - +71.5
   * - worst hold, FF (ps)
     - +5.9 (sign-off)
     - sign-off +3.5
     - not timed by sign-off
   * - ``clk_ref`` insertion and skew at SS (ps)
     - 274.3, 42.5
     - 305.1, 34.7
     - 289.0, 26.8
   * - divided clocks' insertion at SS (ps)
     - 284.2, 270.8
     - 316.2, 303.8
     - 298.9, 284.9
   * - memory clock lead at SS (ps)
     - 13.6 to 32.5
     - 5.2 to 31.8
     - -3.0 to 28.7
   * - workload power at TT (mW)
     - 164.6
     - 142.9
     - 142.3 (S8, same layout)

The word gates add one gate delay to the table's branches, and the tree
builder balanced the rest of ``clk_ref`` and the divided trees to it, which
moved every insertion up by 15 to 30 ps, well inside the limits. Skew
within a domain fell. The memory clock pins lead their registers by less
than in 1.0: one histogram RAM clock in T5 arrives 3.0 ps after the
``clk_div4`` register mean. The hold-buffer report of T5 counts 388
buffers on memory inputs, 15 of them needed at 0 ps.

What was not checked
--------------------

T5 itself was not judged by the sign-off command. Run S8 rebuilt its final
DEF byte for byte on a clean checkout and passed (``release_1_1.rst``). The single untimed hold chain feeds an OR2
input that no hold check reaches; it was left in place. The review's
congestion question in the table's band was judged by global routing
alone: T5 had no overflow, with 155 gcell edges over the adjusted capacity
against 2 in layout R2.
