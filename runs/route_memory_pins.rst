Memory pin access at six lanes
==============================

Runs R1 and R2 took the six-lane netlist from synthesis to GDS with the
register files and histogram RAMs placed for pin access by the floorplan,
and the clock tree stage no longer moving them. R2 also keeps signal wires
on M5 off the memories.

Every memory pin is a 24 nm square on M4 at the macro edge, and the router
reaches it through a V4 via from M5. The memories' own M4 supply bars start
48 nm inside the edge and are 96 nm wide, so a via landing beside one must
keep 72 nm from it. Where the nearest M5 track lay inside the pin, the
landing came too close to those bars. The clock tree stage had moved each
memory by up to 24 nm to put the pins' outer edge on an M5 track, but an
earlier rebuild at eight lanes still left 14 to 23 router violations at the
pin faces of the second sample-buffer column and the mirrored RSRP column.

Cause and fix
-------------

The floorplan now places each memory so that the outer edge of its pins
lies on an M5 track (x = 0.012 + 0.048 k um). It measures the pin face from
the placed pins, and moves the memory away from that face by less than one
track pitch, so that the channel only widens. Upright memories (pins to the
west) land at x = 0.012 um and mirrored ones (pins to the east) at
x = 0.004 um, both modulo 0.048 um, because the 8.360 um width leaves
0.008 um over a whole number of track pitches. A soft keep-out of 3.24 um
from each pin face, beyond the 2.16 um halo, keeps logic off the pin
wiring and still takes repair buffers. The bank-select channel widens from
20 to 22 um and the RSRP update channel from 24 to 26 um.

In R1, with the pins on track alone, detailed routing still ended with 19
violations: M5 end-of-line spacing between neighbouring pins on the edge
track and three V4 cut spacings, all at pins that lie level with a supply
bar (read data bits 5 and 6, 13 and 14 of two banks in each upright
column). Further calls from the same wires, with new seeds, returned the
same 19 markers. Removing the named nets' wires before each further call
closed that route on the third call, but not a second placement at a
density of 0.65 (27, 25, then 16 left), nor one with the bank columns two
tracks lower (59, then 43). In every case the router named the wires over
the memories as the cause.

For R2 the floorplan also blocks M5 over each memory for signal nets, from
the second track inside the pin face (60 nm) to the far edge. The supply
straps over the memories are laid before the blockage and stay. Signal
wires now cross the memories on M6 and M7 only, and the edge track and the
track inside it are left to the pin vias. The first detailed route call
then closes with no violation at the default density of 0.62, at 0.65 and
with the columns two tracks lower. The removal of named nets stays in
the routing step for a route that leaves violations.

::

  detailed route call 1: 0 violations
  [INFO DRT-9903] check_drc: 0 violations.
  clk_ref   endpoints  41213  failing      0  wns      96.2 ps  tns          0.0 ps

Three builds of R2 from the same synthesized netlist, floorplan to GDS at
the same thread counts (4 for the floorplan and scan swap, 8 for placement
and routing), gave routed and final DEFs identical byte for byte, with 0
violations in each, as two builds of R1 had. Each build took under three minutes from the floorplan
to GDS.

.. list-table::
   :header-rows: 1

   * - Figure
     - Tree stage moves memories
     - R1, pins on track
     - R2, pins on track and M5 blocked
   * - violations after the first route call
     - 14 to 23 (eight lanes)
     - 19
     - 0
   * - violations after the routing step
     - 14 to 23 (eight lanes)
     - 0, on the third call
     - 0
   * - violations left at density 0.65
     - not run
     - 16
     - 0
   * - final ``check_drc``
     - not recorded
     - 0
     - 0
   * - worst ``clk_ref`` setup, final stage (ps)
     - 82.8 (eight lanes)
     - 79.4
     - 96.2

Sign-off's routing and DRC checks of both layouts are in
``signoff_six_lanes.rst``. The placements at a density of 0.65 and with
lower columns were routed only as tests of the fix and were not timed.
