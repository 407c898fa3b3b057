Placement at six lanes
======================

The first placement (P1) ran at the RTL's first default of eight lanes. The
lane count table shows that no allowed count brings the placed estimate near
the planned 50,000 cells, and six comes nearest, so ``LANE_COUNT`` was set to
6 in the RTL and the flow. The bench was run again at six lanes: every run
passes, and the workload measures 15.93 taps per lane per cycle.

Run P2 also has the scan output gates. The four-state reset run of P1's
netlist showed ``scan_out`` unknown in functional mode, because the stitch
step drove each port straight from the last flop of its chain. Each chain now
ends in an AND2 cell whose other input is ``scan_mode``, and the port stays
low in functional mode as the interface specification requires.

::

  clk_ref   endpoints  41213  failing      0  wns     124.9 ps  tns          0.0 ps
  clk_div2  endpoints  11510  failing      0  wns     225.8 ps  tns          0.0 ps
  clk_div4  endpoints   4534  failing      0  wns     390.4 ps  tns          0.0 ps
  scan_clk  endpoints  60306  failing      0  wns    1364.9 ps  tns          0.0 ps

.. list-table::
   :header-rows: 1

   * - Figure
     - P1, eight lanes
     - P2, six lanes
   * - synthesized cells
     - 111,891
     - 100,882
   * - placed cells
     - 117,997
     - 105,324
   * - core
     - 203.7 x 203.9 um
     - 196.2 x 196.3 um
   * - worst ``clk_ref`` slack
     - +98.9 ps
     - +124.9 ps
   * - utilization after placement
     - 63.2%
     - 63.1%
   * - scan flush of 16 chains
     - not run
     - pass
   * - unknown control outputs after reset
     - ``scan_out`` unknown
     - pass

Every clock meets at placement, well inside the 45 ps allowance below zero,
so no RTL change was needed for placed timing. Hold, the clock trees,
routing, parasitics and the fast corner were not run in P2, so its slacks
carry no skew or insertion delay. The placed count is still more than twice
the planned size.
