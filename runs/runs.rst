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
   * - R1, pins on M5 tracks
     - ``route_memory_pins.rst``
     - GDS
     - +79.4 (``clk_ref``)
     - 0
     - 0 failing at FF
     - 0 (9 edges over the adjusted capacity)
     - 0 (third route call)
     - 38,509
     - 114,346
   * - S1, sign-off of R1
     - ``signoff_six_lanes.rst``
     - full sign-off
     - +83.5 (func)
     - 0
     - +7.1 (func and shift, FF)
     - as R1
     - 0 judged, 62,559 stock markers
     - 38,509
     - 114,346
   * - R2, M5 blocked over the memories
     - ``route_memory_pins.rst``
     - GDS
     - +96.2 (``clk_ref``)
     - 0
     - 0 failing at FF
     - 0 (2 edges over the adjusted capacity)
     - 0 (first route call)
     - 38,509
     - 114,331
   * - S2, sign-off of R2
     - ``signoff_six_lanes.rst``
     - layout and timing checks, still running
     - +103.5 (func)
     - 0
     - +7.3 (func and shift, FF)
     - as R2
     - 0 router violations, DRC not finished
     - 38,509
     - 114,331
   * - S3, full sign-off of R2
     - ``signoff_full_run.rst``
     - full sign-off
     - +103.5 (func)
     - 0
     - +7.3 (func and shift, FF)
     - as R2
     - 0 (258 rules)
     - 38,509
     - 114,331
   * - S4, one ``make signoff``
     - ``signoff_make_run.rst``
     - SIGNOFF PASS
     - +103.5 (func)
     - 0
     - +7.3 (func and shift, FF)
     - as R2
     - 0 (258 rules)
     - 38,509
     - 114,331
   * - T1, M8 and M9 straps and bumps
     - ``grid_and_bumps.rst``
     - GDS, then ``power``, ``ir``, ``drc``, ``grid``, ``routing``
     - +79.6 (``clk_ref``, final stage)
     - 0
     - not run
     - 0
     - 0 (258 rules)
     - 38,509
     - not counted
   * - T2, chains within one clock tree
     - ``hold_buffers.rst``
     - GDS (a first try overflowed global routing)
     - +103.5 (``clk_ref``, final stage)
     - 0
     - not run
     - 0
     - not run
     - 38,509
     - not counted
   * - T3, hold repair after global routing only
     - ``hold_buffers.rst``
     - GDS, then ``slack``
     - +100.6 (``clk_ref``, final stage)
     - 0
     - +5.4 (``shift``, FF)
     - 0
     - not run
     - 38,509
     - not counted
   * - S5, closure ``make signoff``
     - ``signoff_closure.rst``
     - SIGNOFF PASS
     - +105.6 (func)
     - 0
     - +5.9 (func and shift, FF)
     - 0
     - 0 (258 rules)
     - 38,509
     - 109,327
   * - S6, ``make signoff`` of release 1.0
     - ``release.rst``
     - SIGNOFF PASS
     - +105.6 (func)
     - 0
     - +5.9 (func and shift, FF)
     - 0
     - 0 (258 rules)
     - 38,509
     - 109,327
   * - S7, ``--release`` run of release 1.0
     - ``release.rst``
     - SIGNOFF PASS, release bars
     - +105.6 (func)
     - 0
     - +5.9 (func and shift, FF)
     - 0
     - 0 (258 rules)
     - 38,509
     - 109,327
   * - P3, release 1.1 table
     - ``reference_table_layout.rst``
     - detailed placement
     - +98.1 (``clk_ref``)
     - 0
     - not run
     - not routed
     - not routed
     - 38,509
     - 110,407
   * - T4, release 1.1 table
     - ``reference_table_layout.rst``
     - full sign-off (``record`` against 1.0 failing)
     - +72.7 (func)
     - 0
     - +3.5 (func, FF)
     - 0
     - 0 (258 rules)
     - 38,509
     - 116,450
   * - T5, words stitched together
     - ``reference_table_layout.rst``
     - GDS
     - +71.5 (``clk_ref``, final stage)
     - 0
     - not run
     - 0
     - 0 (first route call)
     - 38,509
     - 114,291
   * - S8, ``make signoff`` of release 1.1 layout
     - ``release_1_1.rst``
     - SIGNOFF PASS
     - +78.6 (func)
     - 0
     - +6.8 (func and shift, FF)
     - 0
     - 0 (258 rules)
     - 38,509
     - 114,291
   * - S9, ``make signoff`` of release 1.1
     - ``release_1_1.rst``
     - SIGNOFF PASS
     - +78.6 (func)
     - 0
     - +6.8 (func and shift, FF)
     - 0
     - 0 (258 rules)
     - 38,509
     - 114,291
   * - S10, ``--release`` run of release 1.1
     - ``release_1_1.rst``
     - SIGNOFF PASS, release bars
     - +78.6 (func)
     - 0
     - +6.8 (func and shift, FF)
     - 0
     - 0 (258 rules)
     - 38,509
     - 114,291
   * - X1, first ECO of release 1.2
     - ``eco_release_1_2.rst``
     - sign-off without source checks, stopped
     - -31.4 (func)
     - -31.4
     - not read
     - 0
     - 0 (router)
     - 38,509
     - 114,957
   * - X2, whole cones
     - ``eco_release_1_2.rst``
     - sign-off without source checks, 23 passed
     - +49.5 (func), 134 nets open
     - 0
     - +4.7 (func and shift, FF)
     - 0
     - 0
     - 38,509
     - 114,806
   * - X3, every changed net laid again
     - ``eco_release_1_2.rst``
     - parasitics, slack, power, equivalence, frozen
     - +47.4 (func)
     - 0
     - +4.4 (func and shift, FF)
     - 0
     - 0 (router)
     - 38,509
     - 114,806
   * - X4, release 1.1 nets held, port aim 80 ps
     - ``eco_release_1_2.rst``
     - parasitics, slack, equivalence, frozen, clocks
     - +60.8 (func)
     - 0
     - +6.8 (func and shift, FF)
     - 0
     - 0 (router)
     - 38,509
     - 114,812
   * - S11, ``make signoff`` of ``d8432da``
     - ``release_1_2.rst``
     - SIGNOFF PASS for both; hold-buffer report failed
     - +60.8 (func)
     - 0
     - +6.8 (func and shift, FF)
     - 0
     - 0
     - 38,509
     - 114,812
   * - S12, ``make signoff`` of release 1.2
     - ``release_1_2.rst``
     - SIGNOFF PASS for both, every script passed
     - +60.8 (func)
     - 0
     - +6.8 (func and shift, FF)
     - 0
     - 0
     - 38,509
     - 114,812
   * - S13, ``--release`` run of release 1.2
     - ``release_1_2.rst``
     - SIGNOFF PASS, release bars
     - +60.8 (func)
     - 0
     - +6.8 (func and shift, FF)
     - 0
     - 0
     - 38,509
     - 114,812
   * - B1, release 1.2 source, no spares
     - ``release_2_0.rst``
     - final layout, flow only
     - +56.8 (flow, final)
     - 0
     - met (flow)
     - 0
     - 0
     - 38,509
     - not counted
   * - B2, 80 spare clusters
     - ``release_2_0.rst``
     - final layout, hold-buffer and clock reports
     - +49.8 (flow, final)
     - 0
     - met (flow)
     - 0
     - 0
     - 38,509
     - not counted
   * - B3, memory feeds with size trim
     - ``memory_clock_lead_2_0.rst``
     - final layout, flow only
     - +51.4 (flow, final)
     - 0
     - met (flow)
     - 0
     - 0
     - 38,509
     - not counted
   * - B4, memory feeds with repeaters
     - ``memory_clock_lead_2_0.rst``
     - final layout, clock report over the crossing skew limit
     - +47.7 (flow, final)
     - 0
     - met (flow)
     - 0
     - 0
     - 38,509
     - not counted
   * - B5, crossings out of the route stage's hold repair
     - ``release_2_0.rst``
     - final layout, hold-buffer and clock reports
     - +54.1 (flow, final)
     - 0
     - met (flow)
     - 0
     - 0
     - 38,509
     - not counted
   * - B6, single memory climbs, no route hold margin
     - ``memory_clock_lead_2_0.rst``
     - final layout; sign-off slack, parasitics and electrical passed
     - +46.5 (flow, final)
     - 0
     - met (sign-off, both modes)
     - 0
     - 0
     - 38,509
     - not counted
   * - B7 and S14, ``make signoff`` of ``c737a63``
     - ``release_2_0.rst``
     - stopped in the sign-off run; the compatibility check failed on pins
     - +54.2 (flow, final)
     - 0
     - met (flow)
     - 0
     - 0
     - 38,509
     - not counted
   * - S16, ``make signoff`` of ``58175f2``
     - ``release_2_0.rst``
     - SIGNOFF PASS; the hand-off check failed on ``smp_tag[2]``
     - +53.0 (func)
     - 0
     - +2.1 (func and shift, FF)
     - 0
     - 0
     - 38,509
     - 115,912
   * - S17, ``--release`` run on S16's build
     - ``release_2_0.rst``
     - SIGNOFF PASS, release bars
     - +53.0 (func)
     - 0
     - +2.1 (func and shift, FF)
     - 0
     - 0
     - 38,509
     - 115,912
   * - K1, ``make compatibility`` on S14's layout
     - ``release_2_0.rst``
     - frozen check failed on pins (143) and pin order (126)
     - not timed
     - 
     - 
     - 
     - 
     - 38,509
     - not counted
   * - B8, release 1.2 pins, the layout of S16
     - ``release_2_0.rst``
     - final layout
     - +51.0 (flow, final)
     - 0
     - met (flow)
     - 0
     - 0
     - 38,509
     - 115,912
   * - K2, ``make compatibility`` on S16's layout
     - ``release_2_0.rst``
     - frozen check of ports, pins, pin order and outline passed, 20 macros
       in place
     - not timed
     - 
     - 
     - 
     - 
     - 38,509
     - 115,912
   * - B9, buffers of inputs named by the port buffering held
     - ``release_2_0.rst``
     - final layout; the hand-off check failed on ``smp_tag[2]`` (3.13 ps)
     - +50.1 (flow, final)
     - 0
     - met (flow)
     - 0
     - 0
     - 38,509
     - not counted
   * - B10 and S18, ``make signoff`` of release 2.0
     - ``release_2_0.rst``
     - SIGNOFF PASS, every script passed
     - +61.7 (func)
     - 0
     - +4.7 (func and shift, FF)
     - 0
     - 0
     - 38,509
     - 116,722
   * - S19, ``--release`` run of release 2.0
     - ``release_2_0.rst``
     - SIGNOFF PASS, release bars
     - +61.7 (func)
     - 0
     - +4.7 (func and shift, FF)
     - 0
     - 0
     - 38,509
     - 116,722
   * - S20, function checks with the align bench on S18's build
     - ``release_2_0.rst``
     - lock, design, bench, netlist, coverage and mutants passed
     - +61.7 (func)
     - 0
     - +4.7 (func and shift, FF)
     - 0
     - 0
     - 38,509
     - 116,722
   * - X5 to X7, layout checks of the release 2.1 fix
     - ``release_2_1.rst``
     - X5 goals failed on one cell added (the high tie), X6 and X7 passed
     - +55.8 (flow, func)
     - 0
     - +5.2 (flow, FF)
     - 0
     - 0
     - 38,509
     - 116,722
   * - S21, ``make signoff`` of release 2.1
     - ``release_2_1.rst``
     - SIGNOFF PASS for ``dme`` and ``dme-eco``, every script passed
     - +61.7 (func)
     - 0
     - +4.7 (func and shift, FF)
     - 0
     - 0
     - 38,509
     - 116,722
   * - S22 and S23, ``--release`` runs of release 2.1
     - ``release_2_1.rst``
     - SIGNOFF PASS for both under the release bars, record included
     - +61.7 (func)
     - 0
     - +4.7 (func and shift, FF)
     - 0
     - 0
     - 38,509
     - 116,722
   * - L1 to L12, trial layouts of release 3.0
     - ``release_3_0.rst``
     - final layout, hold-buffer and spare reports
     - +41.4 (L1) to +99.1 (flow, func)
     - 0
     - met (flow, FF)
     - 0
     - 0
     - 38,509
     - 116,111 to 116,178
   * - C1 to C3, sign-off checks of the rolled-in source, L1 and L7
     - ``release_3_0.rst``
     - C1 source checks passed; C2 and C3 power and slack passed
     - +54.7 (L1), +99.5 (L7, func)
     - 0
     - +4.9, +1.65 (FF)
     - 0
     - 0
     - 38,509
     - 116,178
   * - S24, ``make signoff`` of the first release 3.0 candidate
     - ``release_3_0.rst``
     - SIGNOFF PASS for ``dme``, every script but the hold-buffer report
     - +100.6 (func)
     - 0
     - +2.2 (func and shift, FF)
     - 0
     - 0
     - 38,509
     - 116,178
   * - S25, ``make signoff`` of release 3.0
     - ``release_3_0.rst``
     - SIGNOFF PASS for ``dme``, every script but the hold-buffer report
     - +98.5 (func)
     - 0
     - +1.9 (func and shift, FF)
     - 0
     - 0
     - 38,509
     - 116,111
   * - S26, ``--release`` run of release 3.0
     - ``release_3_0.rst``
     - SIGNOFF PASS under the release bars, record included
     - +98.5 (func)
     - 0
     - +1.9 (func and shift, FF)
     - 0
     - 0
     - 38,509
     - 116,111
   * - K3, compatibility of release 3.0 with release 2.1
     - ``release_3_0.rst``
     - frozen, macro and LEF checks passed
     - 
     - 
     - 
     - 
     - 
     - 38,509
     - 116,111
   * - V1, release 3.0 layout at 813.8 ps
     - ``baseline_3_1.rst``
     - sign-off's wires of S25, both modes at SS and FF
     - +12.5 (func)
     - 0
     - +1.8 (func and shift, FF)
     - 
     - 
     - 38,509
     - 116,111
   * - D1, ``dme`` rebuilt with the grade's flow changes
     - ``release_3_1.rst``
     - final DEF equal to S25's
     - 
     - 
     - 
     - 0
     - 0
     - 38,509
     - 116,111
   * - V2, first layout of ``dme-1229``
     - ``release_3_1.rst``
     - sign-off, 28 checks passed, record without a row
     - +101.8 (func)
     - 0
     - +5.4 (func and shift, FF)
     - 0
     - 0
     - 38,509
     - 113,790
   * - S27, ``make signoff`` of ``0617417``
     - ``release_3_1.rst``
     - SIGNOFF PASS for ``dme``, grade stopped before synthesis
     - +98.5 (func, ``dme``)
     - 0
     - +1.9 (``dme``)
     - 0
     - 0
     - 38,509
     - 116,111
   * - S28, ``--release`` of ``dme``
     - ``release_3_1.rst``
     - SIGNOFF PASS under the release bars, record included
     - +98.5 (func)
     - 0
     - +1.9 (func and shift, FF)
     - 0
     - 0
     - 38,509
     - 116,111
   * - S30, ``make signoff`` of release 3.1
     - ``release_3_1.rst``
     - SIGNOFF PASS for both levels, every script but ``dme``'s listed
       hold-buffer report, ``dme`` equal to S25, compatibility passed
     - +101.8 (func, grade), +98.5 (func, ``dme``)
     - 0
     - +5.4 (grade), +1.9 (``dme``)
     - 0
     - 0
     - 38,509
     - 113,790 and 116,111
   * - S31, ``--release`` of ``dme-1229``
     - ``release_3_1.rst``
     - SIGNOFF PASS under the release bars, record included
     - +101.8 (func)
     - 0
     - +5.4 (func and shift, FF)
     - 0
     - 0
     - 38,509
     - 113,790
   * - H1, control of release 3.2, ``dme``
     - ``release_3_2.rst``
     - ECO stage, reports, sign-off ``slack``, ``clocks``, ``power``
     - +81.2 (func, sign-off)
     - 0
     - +3.5 (func, FF)
     - 0
     - 0
     - 38,509
     - not counted
   * - H2, first memory branch
     - ``release_3_2.rst``
     - ECO stage and reports, hold-buffer report failed
     - +92.4 (func, flow)
     - 0
     - 7.0 or more (flow)
     - 0
     - 0
     - 38,509
     - not counted
   * - G2, the grade with H2's scripts
     - ``release_3_2.rst``
     - final DEF equal to S30's
     - as S30
     - 0
     - as S30
     - 0
     - 0
     - 38,509
     - 113,790
   * - H3, branch with memory inputs left to the ECO stage
     - ``release_3_2.rst``
     - ECO stage, reports, sign-off ``slack``, ``clocks``, ``power``
     - +103.9 (func, sign-off)
     - 0
     - +5.5 (func and shift, FF)
     - 0
     - 0
     - 38,509
     - not counted
   * - H4, two stand-ins
     - ``release_3_2.rst``
     - ECO stage and reports, a clock limit over
     - +95.7 (func, flow)
     - 0
     - 7.0 or more (flow)
     - 0
     - 0
     - 38,509
     - not counted
   * - H5, small branch trees
     - ``release_3_2.rst``
     - ECO stage and reports, hold-buffer report failed
     - not kept
     - 0
     - 7.0 or more (flow)
     - 0
     - 0
     - 38,509
     - not counted
   * - H6, small branch leaves
     - ``release_3_2.rst``
     - ECO stage, reports, sign-off ``power``
     - +91.7 (func, flow)
     - 0
     - 7.0 or more (flow)
     - 0
     - 0
     - 38,509
     - not counted
   * - S32, ``make signoff`` of release 3.2
     - ``release_3_2.rst``
     - SIGNOFF PASS for both levels, every project script passed, the grade
       equal to S30, ``dme`` equal to H6 and compatible with the grade
     - +101.8 (func, grade), +98.9 (func, ``dme``)
     - 0
     - +5.4 (grade), +5.8 (``dme``)
     - 0
     - 0
     - 38,509
     - 113,790 and 116,586
   * - S33, ``--release`` of ``dme-1229``
     - ``release_3_2.rst``
     - SIGNOFF PASS under the release bars, record included
     - +101.8 (func)
     - 0
     - +5.4 (func and shift, FF)
     - 0
     - 0
     - 38,509
     - 113,790
   * - S34, ``--release`` of ``dme``
     - ``release_3_2.rst``
     - SIGNOFF PASS under the release bars, record included
     - +98.9 (func)
     - 0
     - +5.8 (func and shift, FF)
     - 0
     - 0
     - 38,509
     - 116,586
   * - J1, ``dme`` from the mended RTL and derated constraints
     - ``release_3_3.rst``
     - sign-off ``timing``, ``power`` and ``goals``, power goal missed
     - +101.1 (func, sign-off)
     - 0
     - +5.1 (FF)
     - 0
     - 0
     - 38,509
     - not counted
   * - J2, the grade as J1
     - ``release_3_3.rst``
     - sign-off ``timing``, ``power`` and ``goals``, power goal missed
     - +103.0 (func, sign-off)
     - 0
     - +5.4 (FF)
     - 0
     - 0
     - 38,509
     - not counted
   * - J3, J1 with BUFx8 register leaves
     - ``release_3_3.rst``
     - sign-off ``timing``, ``power`` and ``goals``, hold-buffer report failed
     - +91.0 (func, sign-off)
     - 0
     - +5.6 (FF)
     - 0
     - 0
     - 38,509
     - not counted
   * - J4, J2 with BUFx8 register leaves
     - ``release_3_3.rst``
     - sign-off ``timing``, ``power`` and ``goals``, reports passed
     - +101.9 (func, sign-off)
     - 0
     - +3.3 (FF)
     - 0
     - 0
     - 38,509
     - not counted
   * - J5, J3 with the trim over port chains
     - ``release_3_3.rst``
     - ECO stage and reports, kept
     - +90.7 (func, sign-off of S36)
     - 0
     - +5.6 (FF)
     - 0
     - 0
     - 38,509
     - not counted
   * - J6, J4 with the trim over port chains
     - ``release_3_3.rst``
     - final DEF equal to J4's
     - +101.9 (func)
     - 0
     - +3.3 (FF)
     - 0
     - 0
     - 38,509
     - not counted
   * - S35, ``make signoff`` of release 3.3
     - ``release_3_3.rst``
     - cut off by a machine restart in the grade's sign-off
     - not reached
     - 0
     - not reached
     - 0
     - 0
     - 38,509
     - not counted
   * - S36, ``make signoff`` of ``0b890fd``
     - ``release_3_3.rst``
     - SIGNOFF PASS for both levels, every project script passed but the grade's spare report, DEFs equal to J4 and J5
     - +101.9 (func, grade), +90.7 (func, ``dme``)
     - 0
     - +3.3 (grade), +5.6 (``dme``)
     - 0
     - 0
     - 38,509
     - 113,876 and 115,265
   * - M1, ``dme`` with the spare reach after every stage and four stand-ins
     - ``release_3_4.rst``
     - final stage, clock, spare and hold-buffer reports passed
     - +91.2 (func, flow)
     - 0
     - 0 (FF, flow)
     - 0
     - 0
     - 38,509
     - not counted
   * - M2, the grade as M1, on the memory branch
     - ``release_3_4.rst``
     - final stage, ``clk_ref`` skew 80.7 ps in ``shift`` at SS, over 80
     - +93.6 (func, flow)
     - 0
     - 0 (FF, flow)
     - 0
     - 0
     - 38,509
     - not counted
   * - M3, M2 with the skew bound on the pads, in another folder
     - ``release_3_4.rst``
     - final stage, clock, spare and hold-buffer reports passed
     - +92.1 (func, flow)
     - 0
     - 0 (FF, flow)
     - 0
     - 0
     - 38,509
     - not counted
   * - M4, M1 with the skew bound
     - ``release_3_4.rst``
     - final stage, the same pads and reports as M1, sign-off ``timing``, ``power`` and ``ir`` passed
     - +103.6 (func, sign-off)
     - 0
     - +4.1 (FF)
     - 0
     - 0
     - 38,509
     - not counted
   * - M5, M3 in the grade's own folder
     - ``release_3_4.rst``
     - final DEF equal to M3's, sign-off ``timing``, ``power`` and ``ir`` passed
     - +90.3 (func, sign-off)
     - 0
     - +5.1 (FF)
     - 0
     - 0
     - 38,509
     - not counted

   * - M6, M4 with the spare reach by each register's own clock
     - ``release_3_4.rst``
     - placement, the step moved the same spare flops in every pass: stopped
     - not reached
     - 0
     - not reached
     - not routed
     - not routed
     - 38,509
     - not counted
   * - M7, the grade as M6
     - ``release_3_4.rst``
     - placement, as M6: stopped
     - not reached
     - 0
     - not reached
     - not routed
     - not routed
     - 38,509
     - not counted
   * - S37, ``make signoff`` of release 3.4, ``25f98ce``
     - ``release_3_4.rst``
     - SIGNOFF PASS for both levels, every project script passed, DEFs equal to M4 and M5
     - +90.3 (func, grade), +103.6 (func, ``dme``)
     - 0
     - +5.1 (grade), +4.1 (``dme``)
     - 0
     - 0
     - 38,509
     - 113,537 and 115,574

The lane count at first synthesis is in ``lane_count.rst``.
``signoff.csv`` holds the figures of run S37 for ``dme-1229`` and ``dme``,
written by the sign-off command's ``--record``; those of ``dme-eco`` are
older. ``routed_3_4.png``, ``units_3_4.png`` and ``spares_3_4.png`` are the
pictures of S37's final layout of ``dme``, and the same names ending in
``_grade`` those of the grade, written by
``make record-release-pictures RELEASE_PICTURES=3_4`` and
``make record-release-pictures GRADE=dme-1229 RELEASE_PICTURES=3_4_grade``.
M runs were made in the working tree's build folder, M3 in one of its own.
``routed_3_3.png``, ``units_3_3.png`` and ``spares_3_3.png`` are the
pictures of S36's final layout of ``dme``, and the same names ending in
``_grade`` those of the grade, written by
``make record-release-pictures RELEASE_PICTURES=3_3`` and
``make record-release-pictures GRADE=dme-1229 RELEASE_PICTURES=3_3_grade``.
J runs were made in build folders of their own. ``routed_3_2.png``,
``units_3_2.png`` and ``spares_3_2.png`` are the pictures of S32's final
layout of ``dme``. H runs were made in build folders of their own from
copies of the working tree.
``routed_3_1.png``, ``units_3_1.png`` and ``spares_3_1.png`` are the
pictures of the grade's final layout, which V2 and S30 built byte for byte,
written by ``make record-release-pictures GRADE=dme-1229
RELEASE_PICTURES=3_1``. ``routed_3_0.png``, ``units_3_0.png`` and
``spares_3_0.png`` are the pictures of S25's final layout, written by
``make record-release-pictures``. ``routed_2_1.png`` and ``fix_2_1.png`` are pictures of S21's fixed
layout, drawn by ``make record-fix-pictures``' scripts at the commit after
the release commit, which hides the layers in the fix picture. ``routed_2_0.png``, ``units_2_0.png`` and
``spares_2_0.png`` are the pictures of S18's final layout, written by
``make record-release-pictures``. ``routed_1_2.png`` and ``units_1_2.png`` are the
pictures of the release 1.2 layout, which S11 and S12 built byte for byte.
``placed.png`` is the layout picture of run P2, written by
``make place record-picture``, ``routed.png`` that of run S8, reduced
from ``make route-picture``, and ``units.png`` the final layout of S8
coloured by unit, from ``make record-units``. Both are pixel for pixel those
of S9. T runs were made in scratch
copies of the working tree. From R1 on, slacks are those of the final
stage's extracted timing, or sign-off's for S runs, with clocks propagated.
