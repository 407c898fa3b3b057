Spritsail-DME design review
===========================

The plan was reviewed against the requirements before any design work, by
working concrete cases through it: area and pin counts against the
floorplan, timing budgets across boundaries and corners, the clock and power
plans, and the design's own hazards. A second review of the plan and the
requirements added cases C1 to C3. Each finding is listed with its failing
case, its severity, the fix and the test or run that covers it. A finding
counts as closed only when that test or run exists and passes, and the last
column says where it stands.

Findings
--------

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A 16-lag job of 128 taps reads 72 words in 128 cycles. With one word
       every two cycles a lane stalls to 14.2 taps a cycle, and one
       carrier's two banks feed only 3.56 lanes.
     - serious
     - Lanes on one carrier and span form a group that shares each
       broadcast word. Each lane has a second window and reference
       register, so jobs follow with no idle cycle. A carrier's banks serve
       two streams on opposite banks, so no bank gets two addresses in one
       cycle. The lanes were later built transposed, which gives the same
       back-to-back jobs without the second window (plan, Correlator pool
       and scheduler).
     - bench run ``saturate`` (one carrier 15.99 and two carriers 16.01
       taps per lane per cycle in steady state, 15.69 and 15.85 with fill
       and drain); the pool's assertion that no bank is given two addresses
       in one cycle, active in every run
   * - R2
     - Eight lane hand-off registers for four RSRP inputs leave lanes with
       no path through one 2:1 select, and one hand-off register a carrier
       takes up to four results against one update slot.
     - serious
     - A lane holds its SSS result until taken. A per-carrier arbiter loads
       the carrier's hand-off register at most once per ``clk_div2``
       cycle, and the path is register, 2:1 select, register.
     - bench run ``handoff`` (every lane finishing SSS jobs of one carrier
       together, RSRP count equal to job count, passing); hand-off path
       among the functional ``clk_ref`` to ``clk_div2`` paths of the
       crossing report of run S5 (setup at least +349.1 ps at SS, hold at
       least +11.2 ps at FF)
   * - R3
     - Real-time traffic offers about 12 of the pool's 128 taps a cycle, so
       a real-time workload cannot show 16 taps per lane per cycle.
     - minor
     - The workload run sweeps 32 cells over the whole buffer of every
       carrier and counts taps over the interval in which work is queued.
     - bench run ``workload``, ``FIGURE taps_per_lane_cycle`` 15.93
   * - R4
     - Per-tree scan muxes after a flop divider put the divided trees 90 to
       160 ps ahead of ``clk_ref`` in ``shift``, and balancing them in
       ``func`` pushes ``clk_ref`` insertion over 350 ps.
     - serious
     - One scan mux at the root and three clock gates behind it, the
       divided gates enabled by the divider, all held open by ``scan_en``
       in ``shift``.
     - ``make clock-report`` in run S5, both modes at SS and FF:
       insertion at most 284.2 ps, skew at most 52.4 ps (passing); sign-off
       ``slack`` with pulse width in run S5 (passing)
   * - R5
     - A divider held in the ``clk_ref`` reset gave the divided domains no
       edge during reset, so they kept stale state after release.
     - serious
     - The divider is cleared once as reset begins and runs through reset.
       The three domain resets assert together, hold for two ``clk_div4``
       edges and release together on an aligned edge.
     - bench run ``reset`` (two seeds, passing), with every run checking
       the release at the 13th ``clk_ref`` edge that sees ``rst_n`` high;
       four-state reset run ``make xcheck`` on the RTL and the final
       netlist of run S5 (passing)
   * - R6
     - For the first 72 words after reset a job reads words never written,
       and an early DRS window can report a false peak.
     - serious
     - A job issues only when every sample of its span is written.
     - bench run ``early_window`` (DRS window opening right after reset,
       passing)
   * - R7
     - Without M7 straps the M8 and M9 mesh reaches the lower grid only by
       chance, and the drop scales to 3.4 to 3.9%.
     - serious
     - M7 straps join M6 to M8 at the kit's cut pitches, and bumps are
       modelled as feed points on the straps under each pad.
     - sign-off ``ir`` in run S5 with the workload's power (164.6 mW at
       TT), bumps sharing rows and wider M8 and M9 straps: 1.27% on VDD and
       1.69% on VSS (passing)
   * - R8
     - ED registers 60 ps behind the west and north port registers sit 51
       ps from the mean, over the 30 ps of sign-off's port-register rule.
     - minor
     - All ``clk_ref`` port registers hang from one tree level, within
       25 ps of their mean.
     - sign-off ``clocks`` in run S5 (passing); port registers within
       13.0 ps of their mean in run S5
   * - R9
     - The cell estimate left out hold buffers on 1,448 macro inputs, about
       7,000 cells.
     - minor
     - SRAM clock pins are clocked about 40 ps early, and the placed count
       is taken as synthesis plus 8,000 until a routed count exists.
     - run S5: 3,418 hold buffers and 109,327 placed cells, with the
       memory clock pins 13.6 to 32.5 ps early at SS rather than 40, which
       leaves 27 hold buffers that a 40 ps lead would remove
       (``hold_buffers.rst``)
   * - C1
     - Triggers were ordered when parsed, not when complete: a clear sent
       behind a report stalled by ``msg_out_ready`` zeroed entries before
       they were reported, and a job issued before a stop added its result
       after the following clear.
     - serious
     - Each packet starts only when the one before it has completed. A
       stop completes when every issued job of its carriers has added to
       its entry or been counted late, and a report when its last entry has
       been read. The controller must keep accepting reports meanwhile.
     - bench run ``ordering`` (a report ahead of a clear with 300 cycles of
       back-pressure, and stop, clear, start while candidates run; passing)
   * - C2
     - Jobs queued behind a saturating workload read samples that the
       writer had already replaced, and their results entered the RSRP
       sums unnoticed.
     - serious
     - A job is issued only while its whole span is present and is dropped
       and counted late if a sample of it is overwritten before it
       completes. The workload pauses the SSB streams during a sweep.
     - bench runs ``workload`` (no late job) and ``ordering`` (a sweep over
       a live stream counts late jobs and adds nothing from them; passing)
   * - C3
     - The synchronizer's asynchronous clear reached the sequencer's
       registers directly, so a fall of ``rst_n`` in their setup window
       could clear ``msg_out_data`` a cycle before ``msg_out_valid`` and
       split the three domain resets.
     - serious
     - The synchronizer's output passes two plain ``clk_ref`` flops before
       the sequencer, and the divider clear and all domain resets come only
       from the last one.
     - bench run ``reset`` (``rst_n`` falling in each cycle of a transfer,
       passing); the crossing check of sign-off, whose reset item finds
       ``rst_n`` reaching only the synchronizer (run S5, passing)

Release 1.1 findings
--------------------

Release 1.1 holds the reference taps still behind word clock gates and reads
them through a registered column select (plan, RTL freeze). One review of
the change, from the requirements, the specification and the proposal, gave
the findings below, and the proposal was changed as stated before its RTL
was written.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - P1
     - The 1.0 write slot lands word ``w`` at the edge at which the 1.1
       column register takes tap ``16w``, so a job on a cell whose word 3
       is rewritten gets old tap 48 and new taps 49 to 63, against the
       interface's rule of a whole old or a whole new word.
     - serious
     - The word lands at the end of round cycle ``16w - 3``, before the
       column register takes its first tap.
     - the table's assertion that no word lands inside its read window;
       ``make reference-check``, a write command in each of the 128 round
       cycles for every word of cells 0, 18 and 31 (passing);
       the second bench ``dme_reference_tb``, rewrites against running
       SSS jobs at 128 delays for two words, run by sign-off's coverage and
       mutant checks on the sources of commit ``bf1e7bf`` (passing).
       ``make reference-check-bad`` and ``make reference-top-bad`` fail
       both benches on the 1.0 slot
   * - P2
     - The cell and area figures left out the select buffers and the wider
       write fan-out.
     - minor
     - Figures restated as about 8,400 cells, 750 um2 and 58% utilization
       of cells and macros over the core.
     - run S8: 103,992 synthesized, 110,485 placed and 114,291 routed
       cells; 57.1% of the core in cells and macros after synthesis and
       65.6% after routing (55.7% and 63.5% in release 1.0)
   * - P3
     - The table's flops are about 40% of the ``clk_ref`` sinks (8,192 of
       about 20,600), not 30%.
     - minor
     - Figure corrected.
     - clock tree power of run S8, 11.98 mW against 14.38 mW in release 1.0
       (run S6), by the sign-off command's power check
   * - P4
     - The select path is about 13 levels with the index decode and
       fan-out buffers, about 700 ps at SS against about 827 ps.
     - minor
     - The index is a register of its own, two ahead of the round counter.
     - ``make select-path`` on the placement: +116.5 ps (run P3) and
       +121.8 ps (run T5, whose layout S8 rebuilt byte for byte), 16 cells

Release 1.2 findings
--------------------

Release 1.2 adds the align packet as an ECO on the release 1.1 database
(plan, Release 1.2). One review of the change, from the requirements, the
plan and the released specification and RTL, gave the findings below, and
the plan was changed as stated before the patch was written. The runs named
in the last column are recorded in ``runs/``.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - An align queued behind a sweep of four carriers with 32 cells on six
       lanes (3,072 jobs, about 59 us) acts more than six 9 us slots late,
       and one behind a report waits as long as the outbound channel stalls.
     - serious
     - The inbound port unit follows the framing and takes an align at the
       port, ahead of queued packets. The specification gives the restart
       edge from the acceptance edge and says the align needs
       ``msg_in_ready`` high.
     - align bench run ``test=queued``: aligns behind a running sweep and
       behind a report stalled by ``msg_out_ready``, checked against their
       own acceptance edges, and the queued packets carried out after them
   * - E2
     - New flops hung on ``clk_div2`` leaves and chains regardless of their
       domain: a ``clk_ref`` request flop on a ``clk_div2`` leaf captures
       early and fails equivalence, and a chain across two trees breaks the
       scan plan.
     - serious
     - Each new flop takes a leaf and a chain of its own clock's tree, and
       the frozen table lists the new sinks of each tree.
     - equivalence, clocks and frozen of the ECO sign-off run, the clock
       report and ``make scan-check`` on the ECO layout
   * - E3
     - A restart flag read inside the energy lanes changes the next state of
       about 866 registers, whose cones are 2,500 to 3,000 cells.
     - serious
     - The request clears the ED position directly; only the 144 position
       registers and the request path change.
     - goals ``cells_added`` and ``nets_rerouted`` of the ECO sign-off run,
       set from the patch's synthesized size before the first ECO run
   * - E4
     - A request seen at two ``clk_div2`` edges restarts a window that a
       sample between them had just begun.
     - minor
     - The request lasts one ``clk_div2`` cycle, and the specification
       states which sample starts the window.
     - align bench run ``test=phases``: one subband in every cycle around the
       restart edge, an align in each ``clk_div4`` phase of acceptance
   * - E5
     - The final database has fill in the free sites, and a removed start
       cell fails frozen placement.
     - minor
     - Fill is taken out and laid again at the end. The sign-off command's
       frozen check turned out to count no fill cell as a start cell, and a
       fill pattern under ``except`` failed as matching no change (run X1),
       so the table lists none.
     - frozen of the ECO sign-off runs X1 and S11

Release 2.0 findings
--------------------

Release 2.0 is the next base layout, with the release 1.2 function in its
source and spare cells for metal-only ECOs (plan, Release 2.0). One review
of the planned change, from the requirements, the plan and the release 1.2
records, gave the findings below, and the plan was changed as stated before
the spares were laid out. The runs named in the last column are recorded in
``runs/``.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - Clusters that carry flops of their local majority clock only leave
       ``clk_div4`` spares beside the parser alone. A metal-only fix to the
       occupancy logic then finds no ``clk_div4`` flop near it, and a spare
       of another clock either captures at the wrong rate or must move to
       another tree, which changes the frozen tree and leaves a scan link
       between two trees that needs hold buffers.
     - serious
     - Every cluster holds one flop of each functional clock, on a leaf of
       its own tree and in a chain of that tree. The spare report gives,
       for each unit and each clock, the farthest register from a spare
       flop of the same clock.
     - ``make spare-report`` on the final layout (each spare flop on the
       clock of its name, the distances by unit and clock) and
       ``make scan-check`` (every spare flop in a chain of its own tree) of
       the release run, the floorplan check of CI (three flops in every
       cluster, with its bad input)
   * - S2
     - A regular 20 um grid centred on the core puts columns on column A's
       halo and on column B, so the bank-select channel gets no cluster,
       and 44% of grid origins leave one of the three narrow bands empty.
     - minor
     - One column of clusters runs down the middle of each narrow band. A
       grid point on a macro or its halo moves along its column to the
       nearest free row.
     - the spare report's farthest-register distances for the bank select,
       ingress and ED output units, and the spare picture
   * - S3
     - Release 2.0 replaces release 1.2 with every tree rebuilt, the memory
       clocks moved and the chains lengthened, so a top left as it was
       loses port margin and its shift patterns change.
     - minor
     - Release 2.0 is pin- and floorplan-compatible only. The top re-times
       and rebalances with the 2.0 views and takes chain lengths and
       inversions from the 2.0 scan check.
     - the frozen check of ports, pins, pin order and outline against the
       release 1.2 final DEF, the macro places compared by the floorplan
       check, and the integration notes

Release 2.1 findings
--------------------

Release 2.1 adds the report sequence bit as a metal-only ECO on the release
2.0 database (plan, Release 2.1). One review of the planned change, from the
requirements, the plan with its release 2.1 section and the 2.0 records,
gave the findings below, and the plan was changed as stated before the fix
was made. The runs named in the last column are recorded in ``runs/``.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - M1
     - The reference-write bench checks each header against its own
       constant, and every run requests reports after one reset, so its
       second report fails on the patched RTL and netlists. The four-state
       align runs take the committed 2.0 model, whose histogram header then
       differs from the 2.1 netlist's.
     - serious
     - The patch gives the reference-write bench the bit, and every align
       run, the four-state ones included, takes the patched model.
     - the bench and gatesim checks of ``dme-eco`` with all four benches on
       the patched RTL and the 2.1 netlist, and the four-state align and
       sequence runs on both, in the release run S21
   * - M2
     - The spare gates, ties and low nets carry dont_touch, so the database
       refuses the first cut from the low tie, and with dont_touch cleared
       the spare report fails every used cell and rewired pin.
     - serious
     - The ECO stage clears dont_touch only on what it edits and sets it
       again, and writes the list of spares used. The spare report judges
       the rest as before and lists the used ones and what remains.
     - ``make spare-report`` of the 2.1 layout, its failure on a used spare
       left out of the list (``make spare-report-unlisted``, on the 2.1
       layout in S21 and on the global placement in CI)
   * - M3
     - The reset is a ``clk_ref`` register and the AO22 ends every path into
       bit 23, the status word from ``clk_ref`` and the RSSI and RSRP data on
       ``clk_div2`` among them. These are crossings with one ``clk_ref``
       period, and a miss found after the fix has no metal-only cure.
     - serious
     - The stage reads the 2.0 slacks into bit 23 and at the reset leaf
       first, takes the AO22 from the cluster nearest the bit-23 register
       and stops for the push-register fallback where the slack is short.
       The crossing report names the new endpoints.
     - the slack record before and after (``make metal-slacks``) and the
       named rows of the crossing report on the 2.1 layout, in S21
   * - M4
     - Changed nets routed as special nets are not routed, the router moves
       ordinary neighbours whatever their wire type, and a whole existing
       net rerouted on M1 to M4 loses its shapes above V3.
     - serious
     - Every unchanged net is held as a special net with its shapes in a
       scratch session, the changed nets are routed as ordinary nets on M2
       to M4, and a tapped net keeps its wiring and gets only its new
       branch.
     - ``[frozen]`` of ``dme-eco`` with ``base_layers`` and every layer
       above V3 held, and its nets rerouted figure, in X5, X6 and S21
   * - M5
     - The load condition is a four-input AND of QN-only registers unless
       the netlist holds it as one net, and the reset may exist only as an
       active-low net, so the gate count depends on the netlist.
     - minor
     - The stage reads the polarities from the netlist: the load is one
       AND3 net there and the nearest reset net is active low, which takes
       one more inverter.
     - the list of spares used and the changed nets of the edit, in S21
   * - M6
     - The 2.0 flow lays only filler cells, which ``base_layers`` holds, and
       holding V4 to M7 alone left V7 to M9 unchecked.
     - minor
     - The ECO lays no fill again, and every layer above V3 is held.
     - ``[frozen]`` of ``dme-eco``, in X5, X6 and S21
   * - M7
     - The sign-off record holds release 1.2's ``dme-eco`` rows, so a
       ``--release`` run of 2.1 before a new record compares with 1.2.
     - minor
     - The release run records both configurations before the
       ``--release`` runs.
     - the sign-off record of S21, then S22 and S23

Release 3.0 findings
--------------------

Release 3.0 is the next base layout, with the release 2.1 function in its
source and the hold buffers, setup slack and power of release 2.0 taken back
(plan, Release 3.0). One review of the planned change, from the
requirements, the plan with its release 3.0 section and the 2.1 flow,
records and reports, gave five serious and three minor findings, and the
plan was changed as stated before the layout was made. The runs named in the
last column are recorded in ``runs/``.

.. list-table::
   :header-rows: 1
   :widths: 4 8 30 30 28

   * - Row
     - Severity
     - Failing case
     - Fix
     - Test or run
   * - H1
     - serious
     - The ECO stage repaired hold to a 5 ps margin, while the hold-buffer
       report counted a buffer needed only where its sink kept less than
       0 ps without it. In layout B5, 1,304 buffers stood on sinks at 0 to
       10 ps, so a cap of 10% unneeded fails by the repair's own margin, and
       a cap of 30 on the memory inputs fails while the memory clock lead
       is 4.4 to 25.3 ps.
     - The report judges need at the repair's margin, with the count at
       0 ps beside it, and the margin is measured (H5). The limits are 10%
       unneeded at that margin and 1,000 buffers in all, with 400 to 700
       expected.
     - the hold-buffer report of the S25 final layout at both margins, and
       ``make hold-buffers-bad``
   * - H2
     - serious
     - The ECO session times ``func`` at FF alone. The worst endpoint at SS
       is an input-port path, input ports are the largest class of needed
       buffers (135 of 212), and a BUFx2 there costs about 31.7 ps at SS,
       more than the 16.9 ps between the worst setup and its target.
     - Input-port hold is repaired in the route stage, which times both
       corners. After each ECO round with edits a session times ``func`` at
       SS and stops the stage, naming the endpoint, where a new cell takes a
       path below the target.
     - the ``eco setup`` lines of the ECO log and the final setup in
       ``func`` at SS, in S25
   * - H3
     - serious
     - The flow reads the LVT libraries and the SLVT tree buffers alone, and
       no timing, simulation or report script reads an RVT cell. A swap to
       RVT would leave cells that the scan check and the netlist benches
       cannot elaborate and that the timing sessions treat as black boxes.
     - Power recovery downsizes among the LVT cells only, with no threshold
       swap.
     - ``make vt-share`` and the cell list of the 3.0 netlist, in S25
   * - H4
     - serious
     - The worst path lost 23.1 ps against release 1.2, with 22.7 ps more
       data delay, 11.7 ps of it in the held BUFx2, a reference 30.1 ps
       later, a capture 24.8 ps later and 4.9 ps less setup time. Resizing
       the buffer alone gives about +73.4 ps, but dont_touch blocks resizing
       as well as removal, and clearing it brings back the case of layout
       B8, a removed port buffer 2.31 ps off the port model.
     - The port path is traced cell by cell with the register paths behind
       it, and each loss is fixed at its cause. A scripted step resizes the
       port buffers, clearing dont_touch on them alone and setting it again.
     - the port path's losses before and after (``make setup-trace``) and
       the final setup in ``func`` at SS, in S25
   * - H5
     - serious
     - The planned correlation took buffers out of the routed database and
       extracted the result, but a joined net has no wires to extract, so
       the error by class would compare two estimates.
     - The correlation runs on the unchanged 2.1 routed netlist, with the
       estimate's, extraction's and sign-off's slack for each endpoint.
     - *Hold correlation of release 2.1*
   * - H6
     - minor
     - The centre of a square of a 20 um grid already lies 20.0 um from its
       corners by the Manhattan measure, and the spare report set no limit.
     - The report judges every register at 20.0 um between cell centres and
       fails above it.
     - the spare report of S25, and ``make spare-report-far``
   * - H7
     - minor
     - The unit power script splits power by unit and cell kind, not by
       cause.
     - A table by cell kind with the hold buffers apart, for 2.1 and 3.0
       (``make power-kinds``).
     - the power table of the 3.0 run record
   * - H8
     - minor
     - The plan did not say what power recovery does when setup on global
       routes falls short of the floor.
     - The step is skipped, and the route log and the run record say so.
     - the route stage's power-recovery line and the 3.0 run record

Release 3.1 findings
--------------------

Release 3.1 adds the 1228.8 MHz grade ``dme-1229`` beside ``dme``, which
stays the release 3.0 layout (plan, Release 3.1). One review of the planned
grade, from the requirements, the plan with its release 3.1 section, the
3.0 records, constraints, sign-off configurations and make targets, gave
two serious and four minor findings, and the plan was changed as stated
before the grade was laid out.

.. list-table::
   :header-rows: 1
   :widths: 4 8 30 30 28

   * - Row
     - Severity
     - Failing case
     - Fix
     - Test or run
   * - G1
     - serious
     - Release 3.0 passes sign-off with one project script failing, the
       hold-buffer report at 16.0% unneeded, and ``dme`` must rebuild
       byte-equal to S25, so ``make signoff`` fails on every run. The grade
       takes the 3.0 hold method at a 7.0 ps margin and would miss the 10%
       target the same way.
     - The release needs every project script but the listed rows, and the
       README says that 3.1 is not fully signed off. The grade adds the
       hold trim pass on routed and extracted wires, which takes out second
       buffers on memory inputs whose removal keeps hold at the margin in
       both modes at FF and setup above the target in ``func`` at SS. A
       miss of the grade gets a pending row of its own.
     - the hold-buffer report of the grade's final layout and the status of
       ``make signoff`` with ``signoff/pending``, in S30
   * - G2
     - serious
     - The crossing report held its budget at 904.2 ps, and the bench and
       reference scripts and the stand-in constraints held 904.2 ps or
       0.9042 ns, so a crossing of the grade at 860 ps passes.
     - Each level's functional mode holds ``CLOCK_PERIOD``, and the
       constraints, the flow, the crossing report, the benches' scripts,
       the stand-in constraints and the grade's design description read it.
       The crossing report fails where its budget line is not the grade's
       period.
     - the grade's crossing report and ``make crossing-report-bad`` on the
       grade's layout, in S30
   * - G3
     - minor
     - The common configuration held ``dme``'s power goal and the modes, and
       included files cannot override one another, so the grade could
       neither pass its period to the constraints nor have a goal of its
       own.
     - Modes and power goal move into each level's file, and the common
       file keeps benches, macros, bumps, scan, crossings and coverage.
     - ``signoff run`` of both levels in S30
   * - G4
     - minor
     - The scan ports are timed against ``clk_ref`` in ``func`` at 40%, and
       lose 54.2 ps at the faster clock, while the flow's constraints timed
       them against ``scan_clk`` alone.
     - The scan ports join the port classes of the baseline, and the
       grade's flow times them in ``func`` as sign-off does
       (``FLOW_SCAN_PORTS_FUNC``).
     - the baseline by group and the grade's setup in ``func`` at SS, in
       S30
   * - G5
     - minor
     - No checksum of S25's final DEF was committed, so the byte-equal
       rebuild of ``dme`` had no reference.
     - ``runs/release_3_0_final_def.sha256`` with ``make dme-layout-check``
       and a moved cell as its bad input.
     - both targets in ``make signoff``, in S30
   * - G6
     - minor
     - A second configuration's lock, design, bench, coverage and mutant
       checks add about 13 minutes to CI, which takes up to 14.7 of its 20.
     - CI adds the grade's lock check, the check of both design
       descriptions and ``--early`` on the grade's synthesized netlist, and
       the README says what it leaves out.
     - CI time at the release commit

Release 3.2 findings
--------------------

Release 3.2 rebuilds ``dme`` as a new base layout that repairs hold at the
figures of its own hold correlation, and makes one attempt at the memory
clock lead with a branch of each clock's own (plan, Release 3.2). The grade
stays the release 3.1 layout. One review of the planned release, from the
requirements, the whole plan, the 3.0 and 3.1 records, the memory clock lead
and hold correlation records, the tree, ECO and trim scripts, the clock and
hold-buffer reports, the constraints and the make targets, gave three
serious and three minor findings, and the plan was changed as stated before
the first layout.

.. list-table::
   :header-rows: 1
   :widths: 4 8 30 30 28

   * - Row
     - Severity
     - Failing case
     - Fix
     - Test or run
   * - F1
     - serious
     - The plan reran the ECO stage at whatever margin the new layout's
       correlation asked, the largest error over some 40,000 endpoints. At
       8.5 ps the need, about 85 buffers more for each ps, passes the 1,000
       limit, and judged at 7.0 ps a sixth of the buffers would be
       unneeded. Set in the common configuration, the margin would also move
       the grade off its checksum.
     - The margins are settings of ``dme``, and the grade keeps its own by
       plain assignment. The ECO stage is rerun once at the correlation's
       figure only where sign-off hold of the new layout is below 0. The
       report judges need at the margin repaired to, and the plan gives the
       expected count.
     - the hold-buffer report and hold correlation of the new layout, in
       S32; ``make grade-layout-check`` after trial H2
   * - F2
     - serious
     - The branch was to be judged at the tree stage, whose constraints
       cannot time ``shift`` on the divided trees, while the clock report
       counts memory pins in a domain's skew. Layouts B4 and B6 of 2.0
       looked right at the tree stage and failed the final clock report.
       Against S25 the memory-input buffers fall whatever the branch does,
       since the new hold settings alone change them.
     - A control layout with the new hold settings and 3.0's tree comes
       first. Each trial runs through the ECO stage and is judged by the
       clock report in both modes at SS and FF and by the hold-buffer
       report against the control.
     - the clock and hold-buffer reports of control H1 and trials H2 and H3
       (*Release 3.2 runs*)
   * - F3
     - serious
     - A second clock gate for a divided clock's memory branch has
       ``clk_ref`` at its clock pin and no generated clock behind it, so the
       RSRP update, budgeted one ``clk_div2`` cycle, would be timed at
       904.2 ps and the path into the memory would become a crossing, while
       equivalence and the scan check still pass.
     - No clock gate is added. Each branch starts with one buffer beside
       the existing root gate.
     - sign-off timing and the clock report of S32, with every memory clock
       pin under its own clock
   * - F4
     - minor
     - Both levels' tree stages read one script, so a kept branch would
       change the grade's layout, and a ``?=`` default takes a value that
       the top make exports from the other level.
     - The branch is selected by ``MEMORY_CLOCK_BRANCH``, 1 for ``dme`` and
       0 for the grade by plain assignment, as are the grade's other values.
     - ``make grade-layout-check`` in S32
   * - F5
     - minor
     - A branch taken from a clock's root net loads the net that B4 loaded,
       which slowed every ``clk_div2`` register by about 90 ps.
     - The branch's first buffer stands beside the root gate, which gains
       one buffer input, and the register tree is built after the branch
       with that load in place.
     - the register means of each clock against S25's in the clock reports
       of H2, H3 and S32
   * - F6
     - minor
     - The release gate asked every project script to pass and also let
       the hold-buffer row come back if the release run failed it, and the
       README's clause named only the memory clock lead rows.
     - The gate excepts the listed rows, and while any row stays listed the
       README says that the release is not fully signed off and names each
       row.
     - the README at the release commit

Release 3.3
-----------

Release 3.3 mends two faults of release 3.2 and lays out both levels anew
(plan, Release 3.3). The rows give each fault and each finding of the new
layouts with the test or run that covers it.

.. list-table::
   :header-rows: 1
   :widths: 4 8 30 30 28

   * - Row
     - Severity
     - Failing case
     - Fix
     - Test or run
   * - G1
     - serious
     - At ``LANE_COUNT`` 6 and 7 the allocator's room check summed the
       next free lane and 3 in 3 bits, so a PSS span went into a round
       with one or two lanes free. Its last references went to lanes that
       do not exist, the window's peak was never recorded and a stop never
       completed, with ``msg_in_ready`` held low.
     - The check compares the next free lane with ``LANE_COUNT - 3``, and
       an assertion holds the count within ``LANE_COUNT``.
     - the fifth bench (``tests/lanes``) in sign-off's bench, gatesim,
       coverage and mutant checks and in the four-state simulator, with
       ``make lanes-faulty-bad``; ``make lanes-check`` and
       ``make lanes-check-bad`` at ``LANE_COUNT`` 6 to 10, in S36 and CI
   * - G2
     - serious
     - The constraints derated the memories' delay arcs only, so their
       setup and hold times stayed at the views' 50 ps while the plan and
       the integration notes counted 55 ps.
     - Every constraint file derates the memories' check arcs by 1.10,
       early and late.
     - sign-off timing of S36 with the derate in its effective
       constraints, and ``make memory-hold`` on S36's timing facts with
       ``make memory-hold-bad``
   * - G3
     - minor
     - The new RTL and constraints, laid out with 3.2's flow, drew
       0.07 mW over ``dme``'s goal and 0.16 mW over the grade's.
     - Register tree leaves become BUFx8 once the tree stands.
     - workload power of layouts J3 and J4 and of S36
   * - G4
     - minor
     - With the slower leaves, the route stage's port repair left buffers
       beyond the need on input-port chains, and ``dme``'s hold-buffer
       report found 11.9% unneeded.
     - The hold trim pass also trims chains fed by an input port's buffer.
     - ``make hold-buffers`` of layout J5 and of S36
   * - G5
     - minor
     - In the grade's new layout 57 registers lie 20.0 to 22.25 um from an
       unused spare flop of their clock. The spare reach step runs at the
       end of placement, and the tree stage's legalization then moved
       spare flops and registers by up to 30 um.
     - none in release 3.3, which keeps the layout. Mended in release 3.4
       (row H1).
     - ``make spare-report GRADE=dme-1229`` in S36, failed

Release 3.4
-----------

Release 3.4 mends two findings on the layouts of release 3.3 and lays out
both levels anew (plan, Release 3.4).

.. list-table::
   :header-rows: 1
   :widths: 4 8 30 30 28

   * - Row
     - Severity
     - Failing case
     - Fix
     - Test or run
   * - H1
     - minor
     - The setup repair of the tree stage may place cells again, and in
       the grade's layout of 3.3 it moved spare flops by up to 28.8 um
       after the spare reach step, which ran at the end of placement only.
     - The reach step runs after the last legalization of placement, the
       tree stage and the route stage, and measures again after each of
       its own legalizations.
     - ``make spare-report`` on both levels in S37
   * - H2
     - minor
     - The three stand-ins of ``dme``'s branches left its memories 32.4 to
       40.5 ps ahead of the register mean at the tree stage with no pad,
       and a pad can only take a lead down.
     - Four stand-ins, and a pad only while the earliest-led memory keeps
       the lead and 2 ps.
     - ``make clock-report`` in S37, every memory of ``dme`` 45.0 ps or
       more ahead at SS
   * - H3
     - minor
     - The grade's feed of release 1.2 gave leads of 12.8 to 30.6 ps. The
       grade on the branch alone, in layout M2, led its ``clk_ref``
       memories by up to 55.7 ps and its ``clk_ref`` skew came to 80.7 ps.
     - The grade takes the branch, and a branch is also padded while its
       clock's skew from the latest register to the earliest memory stands
       over 70 ps.
     - ``make clock-report GRADE=dme-1229`` in M2 (over) and in S37, every
       clock limit held and leads of 38.4 to 44.7 ps at SS; the 1.6 ps
       short of 40 ps stays in the pending items
   * - H4
     - minor
     - The spare reach step lists a clock's registers by the timer's
       register list for that clock, which for ``clk_ref`` also holds every
       divided-clock register and spare flop, so it measures a ``clk_ref``
       register to a spare flop of any clock and its 0.3 um in hand does
       not hold there.
     - none in release 3.4. A step that takes each register's own clock
       and moves flops by whole sites and rows did not settle in trials M6
       and M7, since the legalization put a few flops back.
     - ``make spare-report`` on both levels in S37, which takes each
       register's own clock and passed (19.9 and 19.8 um)
