Lane count at first synthesis
=============================

The plan sets ``LANE_COUNT`` within 6 to 10 so that the placed count comes
nearest 50,000 cells, with the placed count taken as the synthesized count
plus 8,000 until a routed count exists. The whole RTL was synthesized at every
allowed lane count, with the flow's settings (slow corner, LVT, registers
kept by name).

.. list-table::
   :header-rows: 1

   * - ``LANE_COUNT``
     - Cells
     - Registers
     - Area (um2, macros included)
     - Placed estimate
   * - 6
     - 106,492
     - 28,542
     - 22,182
     - 114,492
   * - 7
     - 112,325
     - 29,851
     - 23,093
     - 120,325
   * - 8
     - 114,302
     - 30,535
     - 23,422
     - 122,302
   * - 9
     - 120,235
     - 31,838
     - 24,295
     - 128,235
   * - 10
     - 126,458
     - 33,141
     - 25,220
     - 134,458

Each lane adds about 5,000 cells and 1,300 registers. No lane count brackets
50,000. By the plan's rule 6 comes nearest, at more than twice the target,
so ``LANE_COUNT`` is 6 in the RTL and the flow (run P2). The lane count alone
cannot reach the planned size.

Most of the excess lies outside the pool. A synthesis with the units kept as
modules (8 lanes) gave these counts against the plan's first estimate.

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells
     - Plan
   * - scheduler
     - 23,189
     - 3,500
   * - energy unit
     - 18,020
     - 4,500
   * - lanes (8 x 5,572)
     - 44,576
     - 22,000 with the pool
   * - reference table
     - 10,549
     - 8,500
   * - RSRP accumulators
     - 7,265
     - 2,500
   * - message parsing, configuration
     - 5,593
     - 2,500
   * - sample buffers
     - 2,189
     - 1,000
   * - occupancy statistics
     - 1,965
     - 1,500
   * - pool control
     - 1,718
     - with the lanes
   * - report packing and both message FIFOs
     - 3,629
     - 1,500
   * - ingress
     - 667
     - 1,500

The RTL was still changing while these runs were made, so the counts moved
by a few thousand cells between runs of the same lane count. The table
above is one snapshot.
