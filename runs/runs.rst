Runs
====

One row for each run that decided something. Slacks are the worst setup
slack at SS. Until the clock trees exist, clocks are ideal, with the 5%
derates (10% on the memories) and 27 ps of setup uncertainty. Cells count
the placed standard cells without taps and macros.

.. list-table::
   :header-rows: 1

   * - Run
     - Record
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold
     - Overflow
     - DRC
     - Core (um2)
     - Cells
   * - P1, ``LANE_COUNT`` 8
     - ``first_placement.rst``
     - detailed placement
     - +98.9 (``clk_ref``)
     - 0
     - not run
     - not routed
     - not routed
     - 41,521
     - 117,997
   * - P2, ``LANE_COUNT`` 6
     - ``placement_six_lanes.rst``
     - detailed placement
     - +124.9 (``clk_ref``)
     - 0
     - not run
     - not routed
     - not routed
     - 38,509
     - 105,324

The lane count at first synthesis is in ``lane_count.rst``.
``placed.png`` is the layout picture of run P2, written by
``make place record-picture``.
