Memory clock lead of release 2.0
================================

The plan clocks every memory 40 ps before its registers at SS, so that the
memory inputs need no hold buffers (*Spritsail-DME plan*, Clocking). Release
1.2 left leads of -3.0 to 29.1 ps. Release 2.0 tried five other feeds on
layouts B3, B4 and B6 and on tree-stage runs C1 to C4, all on the placement
of B3, and kept release 1.2's, the one that leaves the registers where they
were. The lead is still short at the memories at the far ends of the
``clk_div2`` tree, and the item is open.

Each memory clock pin, 25 fF, has a buffer of its own. Release 1.2 feeds it
from the input net of the tree buffer above it, halfway towards that buffer,
which saves one tree level less the longer wire. An earlier feed must come
from a net that is nearer the root or that has a buffer of its own, so the
lead is bought with load on upper nets that every register of the tree
shares. The ``clk_div2`` memories, the RSRP banks and the sample buffer's
write clocks, stand at the top ends of the macro columns, the far ends of
their tree. Their own path is the fastest way in, and no tree buffer near
them arrives early enough.

.. list-table::
   :header-rows: 1

   * - Run
     - Feed
     - Leads at the tree stage (ps)
     - Registers moved, ``clk_ref``, ``clk_div2``, ``clk_div4`` (ps)
   * - B2, B5, B7
     - release 1.2: one level up, halfway
     - -21.2 to 20.3 (B5); final -18.4 to 22.9 (B7)
     - none; final means 275.3, 283.4, 277.2 ps (B7)
   * - B3
     - any net of the pin's path, the root gate's net included, at the tree
       buffer or halfway, then the buffer's size trimmed in three passes
     - 26.7 to 95.0
     - not measured; 5,539 hold buffers at the route stage
   * - C1
     - the nearest tree buffers whose arrival fits, the buffer beside them
     - -67.4 to 40.8
     - not measured
   * - B4
     - as C1 with repeaters every 30 um along the way and the pin's own path,
       the root gate's net included, sizes trimmed
     - 0.2 to 43.3, 28 of 36 at 34.6 or more
     - +92.4 on ``clk_div2`` (final clock report); crossing skew 75 to
       117 ps against the 80 ps limit
   * - C2
     - as B4, the first repeater at the tree buffer
     - not kept
     - +5.0, +84.3, +6.5
   * - C3
     - as C2, no root gate's net, at most two memories on one net
     - -24.8 to 40.0
     - +5.0, +9.4, +3.7
   * - C4
     - as C3, with the pin's own path halfway
     - -32.4 to 42.7
     - +11.1, +14.5, +5.2
   * - B6
     - release 1.2, then one level more for a pin under 25 ps where that
       gains 5 ps and stays under 50 ps, one pin to a net, no root gate's
       net (six pins moved)
     - final -24.4 to 52.9
     - +2.9, +7.3, +1.9; final ``clk_ref`` skew 63.2 ps against 35.6 ps
       in B7, ``scan_clk`` skew over the limit in ``shift``

B4 shows the cost. Its ``clk_div2`` memories took feeds from the root gate's
net and from level 2 and 3 nets, and the ICG that drives the ``clk_div2``
tree, whose net carried a single buffer before, slowed every ``clk_div2``
register by about 90 ps. The leads were measured against the moved mean and
looked right, but the crossings between ``clk_div2`` and the other trees
failed the clock report, and the ECO stage put 1,404 hold buffers on them.
C3 and C4, with that load barred, left the ``clk_div2`` memories at -25 to
5 ps, and B6 shows that even six single pins on upper nets move whole
subtrees.

The figures are the tree stage's, on placement estimates at SS with the
flow's constraints, except where a final clock report is named. The
compatibility check on B4's final netlist failed, since a repeater's net and
instance had one name, which the sign-off netlist reader refuses. The
scripts of B3, B4, B6 and C1 to C4 are not kept in the repository, and no
sign-off run was made on those layouts.
