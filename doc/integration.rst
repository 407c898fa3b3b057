Spritsail-DME integration notes
===============================

Spritsail-DME is the DRS measurement engine of an NR-U handset modem,
delivered to the chip as a hard macro with the top cell ``dme_top``. It takes
one complex sample per ``clk_ref`` cycle from the DFE, measures energy and
occupancy on 16 LBT subbands, searches the SSB band of four carriers for PSS
and SSS, accumulates RSRP and reports over a 32-bit message channel. The die
is 198.342 x 198.450 um on ASAP7, with 20 SRAMs inside. Signals route on M1
to M7 and the supply grid takes M8 and M9. This note gives what the chip must
supply and what it may assume. What the ports do is in the interface
specification (*Spritsail-DME interface*), and the block's structure in the
plan (*Spritsail-DME plan*).

Clock
-----

The chip supplies one functional clock, ``clk_ref``, at 1105.92 MHz
(904.2 ps). ``clk_div2`` and ``clk_div4`` are made inside, behind the root
clock gates, and never reach a port, so the top sees no generated clock.
``scan_clk`` is used only in shift mode (see Scan).

The clock insertion delay is in the Liberty models, as the
``min_clock_tree_path`` and ``max_clock_tree_path`` arcs of the clock pin,
early and late, over the clock's input slew. Read it there for the corner in
use. In release 2.0 (run S18) the registers' mean clock arrival at SS is
303.2 to 306.3 ps over the three trees, and the latest 317.9 ps
(``make clock-report``).

Reset
-----

``rst_n`` is asserted asynchronously and released synchronously inside. It
must stay low for at least 4 ``clk_ref`` cycles with ``clk_ref`` running.
The block releases all three clock domains together at the 13th ``clk_ref``
edge that sees ``rst_n`` high. What each port does in and after reset is in
the interface specification, section Reset. While ``scan_mode`` is high,
``rst_n`` does not clear the reset synchronizer.

Port budgets
------------

The functional constraints give each port group a share of the ``clk_ref``
period outside the block. The rest is the block's.

.. list-table::
   :header-rows: 1

   * - Ports
     - Direction
     - Delay outside, max
     - Delay outside, min
     - Driver or load assumed
   * - ``smp_valid``, ``smp_i``, ``smp_q``, ``smp_tag``
     - in
     - 45%, 406.9 ps
     - 0
     - ``BUFx2_ASAP7_75t_L``
   * - message channels, ``msg_*``
     - in, out
     - 50%, 452.1 ps
     - 0
     - ``BUFx2_ASAP7_75t_L`` on inputs, 4 fF on outputs
   * - ``ed_flag``
     - out
     - 55%, 497.3 ps
     - 0
     - 10 fF
   * - ``scan_in``, ``scan_out``
     - in, out
     - 40%, 361.7 ps
     - 0
     - ``BUFx2_ASAP7_75t_L``, 4 fF
   * - ``rst_n``
     - in
     - one ``clk_ref`` period, without clock latency
     - no hold check
     - ``BUFx2_ASAP7_75t_L``

``scan_mode`` and ``scan_en`` are held constant in each mode and not timed.

The delays count from the mean clock arrival at the block's registers, not
from the ``clk_ref`` pin. The constraints take the register whose rising
clock arrival lies nearest the mean of all rising-edge registers at that
corner (``at_mean_arrival``), and the resolved SDC of the hand-off names it
with ``-reference_pin``. A top register that launches into the block or
captures from it must therefore see its clock about one insertion delay after
the block's ``clk_ref`` pin. The top balances those registers to the block's
insertion delay, or the difference comes out of the budgets above. Inside,
the port registers of the west, north and east edges stay within 25 ps of
the mean (6.2 ps in run S18).

Pins and supply
---------------

.. list-table::
   :header-rows: 1

   * - Ports
     - Edge
     - Layer
   * - ``clk_ref``, ``rst_n``, sample port
     - west
     - M4
   * - message channels
     - north, between the sample-buffer and RSRP memory columns
     - M5
   * - ``ed_flag``
     - east
     - M4
   * - ``scan_clk``, ``scan_mode``, ``scan_en``, ``scan_in``, ``scan_out``
     - south
     - M5
   * - ``VDD``, ``VSS``
     - whole block
     - M9, with M8 as further pin shapes

M4 pins are horizontal and M5 pins vertical. The LEF gives each pin's place.
``VDD`` and ``VSS`` run as straps over the whole block, vertical on M9 and
horizontal on M8, each 2.0 um wide, with a VDD and a VSS strap every 6.25 um
on each layer. The top may strap to either layer.

Supply bumps
------------

The static IR drop check feeds the supply at the bumps below, and its result
holds only for a chip bump map that puts the same rails at the same places.
Positions are pad centres from the block's lower left corner. The array is
centred on the die.

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - pad
     - 16 um
   * - rows ``j`` = 0 to 3
     - y = 24.2, 74.2, 124.2, 174.2 um
   * - columns ``k`` = 0 to 7
     - x = 11.67 + 25 ``k`` um
   * - rail
     - VDD where ``j + k`` is even, VSS where it is odd
   * - feed
     - every M9 strap of the pad's rail whose centre line lies under the
       pad, at five points 3 um apart along it

Each rail thus has 16 bumps, one every 50 um along a row, and the order
flips from row to row so that both rails serve each edge alike.

The limit is a static drop of 3% on each rail, from the bump to the cells.
With these bumps run S18 measured 1.80% on VDD and 1.76% on VSS at the
workload power of 143.0 mW at TT.
The chip's own drop up to the bumps adds to it, so the chip's supply budget
must leave room for the block's share.

Scan
----

The scan ports are ``scan_clk``, the shift clock with a 10 ns period,
``scan_mode``, ``scan_en`` and the 16 chain ends ``scan_in[15:0]`` and
``scan_out[15:0]``, chain ``n`` running from ``scan_in[n]`` to
``scan_out[n]``. In shift mode ``scan_mode`` and ``scan_en`` are high, the
root clock mux passes ``scan_clk`` and every flop shifts on it, the
divider's and the reset synchronizer's included. The SRAMs are not scanned.
In functional mode both are low, and each ``scan_out`` passes a gate on
``scan_mode`` and stays low.

Each chain stays within one clock tree. In release 2.0 (run S18) the 11
chains of the ``clk_ref`` tree hold 1,886 or 1,887 flops, the 3 of
``clk_div2`` 1,752 or 1,753 and the 2 of ``clk_div4`` 1,136 or 1,137, the
270 spare flops included. The kit's scan flop has only an inverted output,
so a chain with an odd number of flops inverts. ``make scan-check`` lists
the length and inversion of each chain, and the top takes them from the
release it integrates.

The shift constraints give every data port, the chain ends and the
functional ports alike, 40% of the ``scan_clk`` period outside the block
(4,000 ps), with a min delay of 0, against the mean ``scan_clk`` arrival at
the registers. Drivers and loads are those of the functional mode.
``clk_ref`` has no clock in shift mode.

Hand-off views
--------------

``make handoff`` writes the views into ``build/handoff`` from the final
layout and checks them. ``make signoff`` runs it after the sign-off command.

.. list-table::
   :header-rows: 1

   * - File
     - Content
   * - ``dme_top.gds``
     - layout stream of the final layout
   * - ``dme_top.lef``
     - abstract, with 159 signal pins, the supply pins and obstructions that
       cover M1 to M7 over the whole block, checked against the final DEF
   * - ``dme_top.v``
     - netlist without physical-only cells, for timing with the parasitics
   * - ``dme_top_physical.v``
     - netlist with the fill and tap cells and their supply pins, for the
       chip's LVS
   * - ``dme_top_SS_FF.spef``
     - parasitics of one extraction, for SS and FF alike
   * - ``dme_top_func_SS.sdc``, ``dme_top_func_FF.sdc``,
       ``dme_top_shift_SS.sdc``, ``dme_top_shift_FF.sdc``
     - resolved constraints of each mode and corner, each port budget
       against its reference register
   * - ``dme_top_func_SS.lib``, ``dme_top_func_FF.lib``,
       ``dme_top_shift_SS.lib``, ``dme_top_shift_FF.lib``
     - Liberty timing models of each mode and corner

The models are written from the mode's constraints without the driving
cell, whose delay on the clock port would otherwise enter every arc. The top
gives ``clk_ref`` its own driver.

Each model is checked before ``make handoff`` passes. It is timed in a small
top that holds the block as its one cell, and the worst setup and hold slack
of each data port is compared with the full netlist and parasitics in the
same port context, with a tolerance of 2 ps. A model arc differs from the
netlist only through its tables over clock and data slew, by at most 0.98 ps
in the four views of run S18. The tolerance is under a tenth of the 27 ps
setup uncertainty, so an arc off by one small buffer's delay fails. In run
S16 one port, ``smp_tag[2]``, read 2.31 ps off in hold, since its first cell
stood 64 um from the pin and its input slew lay outside the model's tables,
so every port now keeps its buffer at the pin. ``make handoff-check`` prints the comparison, and
``make handoff-check-bad`` shows it rejecting an altered arc, a tightened
tolerance, an abstract without its M8 supply shapes and one with a gap cut
into an obstruction.

The abstract obstructs M1 to M7 over the whole outline, so the chip's router
cannot thread a wire through the block, where the block's own sign-off never
saw one. Each signal pin keeps an opening on its layer from the pin to its
die edge, as wide as the pin and the layer's minimum spacing on each side.
The obstructions on M4 and M5, where the pins are, carry a design-rule width
of the minimum wire width, so the router keeps only the minimum spacing to
them and a wire can land on the pin. The check rejects any gap in an
obstruction and any pin whose opening is closed.

Release 1.2
-----------

Release 1.2 adds the align packet (opcode 0x08, 16-bit subband mask) to the
inbound channel. It restarts the 9 us energy-detect windows of the subbands
in its mask at an edge counted from the align's acceptance, so that the
controller can line the ED grid up with the observation slots of its LBT
procedure after a defer period. The interface specification (Align) gives
the restart edge. The align is taken at the port ahead of any queued
packet, so a running sweep or a stalled report does not delay it, but it
is taken only while ``msg_in_ready`` is high. A controller that may need to
align at short notice keeps the inbound queue from filling, for example by
holding back further packets while a sweep or a report runs. Ports,
pins, the outline, the supply and the port budgets are those of release
1.1.

Release 2.0
-----------

Release 2.0 is a new base layout with the release 1.2 function. Its ports,
pins and their order, the outline, the macros' places, the supply grid and
the bumps are those of release 1.2 (``make compatibility``), so it takes
release 1.2's place at the top with no change to the top's floorplan or
routing. Its timing is not that of release 1.2. Every clock tree is built
again, the memory clocks lead their registers by another amount, and the
spare flops lengthen the chains. The top therefore times and balances its
clock again with the 2.0 views, and takes the chain lengths and inversions
from the 2.0 scan check (``make scan-check``).

The block holds 90 clusters of spare cells on a 20 um grid for fixes in
metal alone. Each holds gates for small logic changes and a scan flop on
each of ``clk_ref``, ``clk_div2`` and ``clk_div4`` (plan, Release 2.0). A
later fix cuts a spare's inputs from its tie and wires it in, so it changes
only the metal and via masks. The spare flops shift with their chains like
every other flop, and stay in the chain whether a fix uses them or not.

Release 2.1
-----------

Release 2.1 replaces release 2.0 with the report sequence bit in header bit
``[23]`` and the carrier field in ``[22:16]`` (interface specification,
Reports). The fix is made in metal alone on the 2.0 database with five spare
gates and one spare ``clk_div4`` flop, and changes the M1 to M4 and V1 to V3
masks only. The pins, outline, obstruction and chain lengths are those of
release 2.0, and the hand-off LEF and port list equal 2.0's
(``make metal-handoff-compare``). The GDS, netlist, parasitics, resolved
constraints and timing views come from the 2.1 database, so the top re-times
with the 2.1 views. The used spare flop stays in its chain at its place, so
the chains keep their lengths and inversions, but it now holds the sequence
bit, and the test patterns need the 2.1 netlist.

Release 3.0
-----------

Release 3.0 replaces release 2.1 as a new base layout with the 2.1 function,
header bit ``[23]`` included. Its ports, pins and their order, the outline,
the macros' places, the obstruction of the hand-off LEF, the supply grid and
the bumps are those of release 2.1 (``make compatibility``), so it takes
2.1's place at the top with no change to the top's floorplan or routing.
Every cell is placed and every tree and chain built anew. The top therefore
re-times its ports and balances its clock with the 3.0 views, and takes the
chain lengths and inversions and the test patterns from the 3.0 netlist and
scan check (``make scan-check``). The GDS, LEF, netlists, parasitics,
resolved constraints and timing views come from the 3.0 database.

The spares keep the plan of release 2.0, 90 clusters with a flop of each
functional clock in each, and every register lies within 20.0 um of an
unused spare flop of its clock (``make spare-report``). A later metal-only
fix starts from the 3.0 database with the stages in ``eco/``.

Release 3.1
-----------

Release 3.1 hands over two grades of the block. ``dme`` is the release 3.0
layout, byte for byte (``make dme-layout-check``), for ``clk_ref`` at
1105.92 MHz. ``dme-1229`` runs ``clk_ref`` at 1228.8 MHz (813.8 ps) and
drops in for 3.0 with no change to the ports, pins and their order, the
outline, the macros' places or the obstruction of the hand-off LEF
(``make grade-compatibility``, which release 3.2 replaces with
``make dme-compatibility``, as it replaces ``make dme-layout-check`` with
``make grade-layout-check``). The top picks one grade and takes that
grade's GDS, LEF, netlist, parasitics, resolved constraints and Liberty
models from its own hand-off folder, ``build/handoff`` for ``dme`` and
``build/dme-1229/handoff`` for the grade.

The top times the grade with its own Liberty models at 813.8 ps, whose
insertion delay and port arcs are the grade's. The port budgets keep their
shares of the period, so the grade's outside delays are 366.2 ps at the
sample port, 406.9 ps on the message channels, 447.6 ps at the ED flags and
325.5 ps at the scan ports in the functional mode. The grade's cells and
trees are laid out anew, so its chain lengths and inversions and its test
patterns come from its own netlist and scan check. The grade draws more
than ``dme`` at the same workload, since its clock is faster and it holds
more SLVT cells; the run record gives the figure.

Release 3.2
-----------

Release 3.2 hands over a new layout of ``dme`` beside the grade
``dme-1229``, which is the release 3.1 layout, byte for byte
(``make grade-layout-check``). The new ``dme`` keeps the ports, pins and
their order, the outline, the macros' places and the obstruction of the
hand-off LEF of 3.0 and 3.1 (``make dme-compatibility``), so it takes their
place at the top with no change to the top's floorplan or routing. Every
cell of ``dme`` is placed and every tree and chain built anew, so the top
takes its Liberty models, netlist, parasitics, resolved constraints and GDS
anew from ``build/handoff``, and re-times its ports and balances its clock
with them. The insertion delay of ``dme`` is later than 3.0's, since its
memories hang on branches of their own and its registers end about 40 ps
after them. The chain lengths and inversions and the test patterns come
from the new netlist and its scan check (``make scan-check``).

Release 3.3
-----------

Release 3.3 hands over both grades laid out anew from the mended allocator
(interface specification, DRS windows and jobs) and the derated memory
checks. Each keeps the ports, pins and their order, the outline, the macros'
places and the obstruction of the hand-off LEF of 3.0
(``make dme-compatibility`` compares ``dme`` with the grade, whose layout
``make grade-layout-check`` holds to the release layout's checksum). Every
cell of both levels is placed and every tree and chain built anew, so the
top takes each grade's Liberty models, netlist, parasitics, resolved
constraints and GDS anew from its hand-off folder, re-times its ports and
balances its clock with them, and takes chain lengths, inversions and test
patterns from the new netlists and their scan checks. The register tree
leaves are smaller, which moves the insertion delay. The run record gives
each grade's figure.

Release 3.4
-----------

Release 3.4 hands over both grades laid out anew with the RTL and
constraints of 3.3. Each keeps the ports, pins and their order, the outline,
the macros' places and the obstruction of the hand-off LEF of 3.0, checked
as in 3.3. The grade's memory clock pins now hang on a branch of each
clock's own, as ``dme``'s do, and on both levels the registers end later
after the memories than in 3.3, so the insertion delay and the memory read
and write timing change. The top takes each grade's Liberty models,
netlist, parasitics, resolved constraints and GDS anew from its hand-off
folder, re-times its ports and balances its clock with them, and takes
chain lengths, inversions and test patterns from the new netlists and their
scan checks. The run record gives each grade's figures.

Known limits
------------

.. list-table::
   :header-rows: 1

   * - Limit
     - What to do
   * - The memories have typical timing views only. Their delays and their
       setup and hold times are derated by 10% at every corner, so each
       check is 55 ps.
     - Treat every figure that rests on them as an estimate.
   * - ``rst_n`` is bounded by ``set_max_delay -ignore_clock_latency``. The
       model folds the insertion delay into its check arc, so its ``rst_n``
       check reads optimistic by about one insertion delay, and the model
       check lists ``rst_n`` without judging it.
     - Bound ``rst_n`` against the hand-off netlist, parasitics and resolved
       SDC.
   * - The sign-off constraints give each output path common-clock-path
       credit between its launching register and the reference register,
       which the top cannot reproduce. The models' outputs read up to about
       33 ps tighter than the block's sign-off at SS in layout R2.
     - None needed. The models err on the safe side.
   * - The kit has one RC rule set, so one extraction serves both corners.
     - Use ``dme_top_SS_FF.spef`` for SS and FF.
