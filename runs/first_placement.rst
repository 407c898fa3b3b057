First placement
===============

The first placement took the whole RTL at ``LANE_COUNT`` 8 through
synthesis, the floorplan, the scan flop swap, timing-driven global
placement with chain stitching, repair and detailed placement. Clocks are
ideal at this stage, with the constraints' 5% derates (10% on the memories)
and 27 ps of setup uncertainty, at the slow corner.

The outline follows from the synthesized area at 56% utilization: 23,253 um2
of cells and macros give a core of 203.688 x 203.850 um (755 rows of 3,772
sites), aspect 1.001, inside a die with a 1.08 um margin. The bank columns
and histogram pairs stand where the plan's drawing puts them, and every
check of the floorplan script passed: pin edges, halos, orientation, 16
chains of 1,947 or 1,948 flops that hold every flop, supply straps up to M9.

Every clock meets at placement. The worst ``clk_ref`` paths are the
scheduler's window comparisons (``pss_in_window``, ``u_window.phase`` and
``candidate_position``), about 24-bit additions and compares of one cycle.
The worst ``clk_div2`` paths are the RSRP squaring stage and the energy
unit's RSSI accumulators. ``clk_div4`` is bounded only by the fan-out of
``reset_div4`` into the configuration registers.

::

  clk_ref   endpoints  46249  failing      0  wns      98.9 ps  tns          0.0 ps
  clk_div2  endpoints  11512  failing      0  wns     233.1 ps  tns          0.0 ps
  clk_div4  endpoints   4534  failing      0  wns     419.8 ps  tns          0.0 ps
  scan_clk  endpoints  67783  failing      0  wns    4785.1 ps  tns          0.0 ps

The plan's budgeted paths, by their worst slack after placement:

.. list-table::
   :header-rows: 1

   * - Path
     - Slack (ps)
   * - buffer read, RAM to lane bank-select register
     - 454.5
   * - read address into the sample buffers
     - 622.4
   * - accumulator update, RAM read to RAM write
     - 256.5
   * - lane hand-off into the RSRP input register
     - 436.1
   * - sample inputs
     - 343.3
   * - message inputs
     - 340.7
   * - message outputs
     - 176.3
   * - ED flags
     - 180.5
   * - ``clk_div4`` to ``clk_ref`` (configuration into the scheduler)
     - 136.0

.. list-table::
   :header-rows: 1

   * - Figure
     - Synthesis
     - Placed
   * - cells (no taps)
     - 111,891
     - 117,997
   * - worst ``clk_ref`` slack (ps)
     - -138.9 (estimate with a tree)
     - 98.9 (ideal clocks)
   * - utilization
     - 56.0%
     - 63.2% (taps and repair)

Placement took under a minute on 8 threads. Hold, the clock trees, routing,
parasitics and the fast corner were not run, so these slacks carry no clock
skew or insertion delay. The placed count is more than twice the plan's
50,000 cells (see the lane count record), which the outline at 56% absorbs
but the die cost does not.
