Release 2.0 runs
================

Release 2.0 is the next base layout: the release 1.2 source, 90 spare
clusters, and new clock, hold and port rules (*Spritsail-DME plan*, Release
2.0). Trial layouts B1 to B10 were built in the working tree and in scratch
build folders at the pinned thread counts. The sign-off runs S14 to S19 ran
on clean clones with empty build folders.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - What ran
     - Verdict
   * - S14
     - ``c737a63``
     - ``make signoff``
     - stopped in the sign-off run, once the compatibility check (K1) on its
       final DEF had found 143 pins moved
   * - S16
     - ``58175f2``
     - ``make signoff``, with the pins of release 1.2
     - SIGNOFF PASS; the hand-off model check failed on ``smp_tag[2]``
       (2.31 ps against 2 ps), every other script passed, 41.5 min
   * - S17
     - ``58175f2``
     - ``signoff run signoff/dme.toml --release`` on S16's build
     - SIGNOFF PASS, 29 checks under the release bars, 43.0 min
   * - S18
     - ``621c4ee``, the release commit
     - ``make signoff``
     - SIGNOFF PASS, every script passed
   * - S19
     - ``621c4ee``
     - ``signoff run signoff/dme.toml --release`` on S18's build
     - SIGNOFF PASS, 29 checks under the release bars, record included,
       38.8 min
   * - S20
     - ``39953fc``, with the align bench in the configuration
     - ``signoff run --only lock,design,bench,gatesim,coverage,mutants`` on
       S18's build
     - all six passed with the three benches: coverage 99.5% lines and
       99.0% branches, mutants 96.7% and 90.0%, in 37.6 min

Three findings shaped the release commit. The pin placer, given the 2.0
netlist, moved 143 of the 159 signal pins of release 1.2, so the
compatibility check of S14's layout failed on pins and pin order, and the
floorplan now places every pin from a list written from the release 1.2
final DEF. In S16 the setup repair had taken out the buffer that global
placement gave ``smp_tag[2]``, its register stood 64 um from the pin, and
the 12 fF of port wire put the port's Liberty model 2.31 ps off the netlist
in hold. The place stage now holds every port's buffer and net until the
final stage. The route stage's hold repair on global routes padded 655
crossing endpoints in B2, none of them needed at sign-off, and read the
window-length inputs 15 to 20 ps short of hold at FF in B3, so it now
leaves the crossings to the ECO stage, and works with no margin. The memory
clock lead was tried five ways and stays open
(``memory_clock_lead_2_0.rst``).

The commit that meant to add the align bench to ``signoff/dme.toml`` as a
third extra bench left the file unchanged, so the sign-off runs S16 to S19
ran the locked and reference-write benches alone on the RTL and the
netlists, and coverage and mutants counted those two. ``make signoff`` ran
the align bench's seven runs on the four-state simulator on the RTL and on
the final netlist, and all passed in S18. Commit ``39953fc`` adds the
bench, and S20 ran the function checks with it on S18's build.
The first start of S19 stopped on a full disk, beside S18's last scripts,
and S19 was started again once space was freed.

The compatibility check K2 ran ``make compatibility`` on S16's build, whose
floorplan and pins S18 repeats: the sign-off command's frozen check of
ports, pins, pin order and outline against the release 1.2 final DEF passed
4 of 4 items, and the floorplan check found all 20 macros at the places and
orientations of release 1.2. The release 1.2 DEF came from run S12's clean
build of commit ``9613375``, copied in place of the rebuild that
``make compatibility`` would make.

::

  S18  SIGNOFF PASS dme: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  S19  SIGNOFF PASS dme: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  S20  SIGNOFF PARTIAL dme (not signed off): 6 passed
  S18  clock report func SS: within every limit
  S18  crossing report: every crossing meets setup, hold and skew
  S18  ``u_energy.align_restart*``  clk_ref  clk_div2  16  477.4  20.6  -6.4 to 1.6
  S18  handoff check func SS: PASS, 138 ports judged, 1 not judged, 19 untimed, largest difference 0.74 ps, tolerance 2 ps
  S18  hold buffers func FF: 2369 buffers, 1922 chains, 1942 sinks (0 untimed), 28280 scan links, 0 memory-launched endpoints
  S18  VT SHARE PASS: SLVT 1.7% of cells (limit 25%)
  S18  spare flops in chains: 270, clk_ref 90, clk_div2 90, clk_div4 90
  S18  scan flush: PASS
  S18  spare report: 90 clusters, 1710 cells, 0 failures
  S16  handoff check func SS: FAIL, 1 ports off; 138 ports judged, 1 not judged, 19 untimed, largest difference 2.31 ps, tolerance 2 ps
  K1   fail pins: 143 changes: clk_ref (was M4 0.0 66.72 0.084 66.744, is M4 0.0 74.88 0.084 74.904), ...
  K2   PASS  frozen       4 of 4 items passed, 161 s
  K2   pass macro_places: 20 macros against 20 of build/release_1_2/dme_top.def; 0 moved or turned []

.. list-table::
   :header-rows: 1

   * - Figure
     - S12, release 1.2 (``9613375``)
     - S18, release 2.0 (``621c4ee``)
   * - setup at SS, ``func`` and ``shift``
     - +60.8 ps, +5,606.8 ps
     - +61.7 ps, +5,610.9 ps
   * - setup at FF, ``func``
     - +230.8 ps
     - +223.0 ps
   * - hold at FF, both modes
     - +6.8 ps
     - +4.7 ps
   * - worst crossing, setup and hold
     - +72.7 ps, +13.6 ps
     - +55.8 ps, +5.2 ps
   * - align request crossing, setup, hold and skew
     - +546.6 ps, +54.5 ps, -0.1 to 11.2 ps
     - +477.4 ps, +20.6 ps, -6.4 to 1.6 ps
   * - insertion at SS, ``clk_ref``, ``clk_div2``, ``clk_div4``
     - 289.7, 299.3, 285.3 ps
     - 317.1, 317.9, 309.2 ps
   * - skew in a domain at SS, ``clk_ref``, ``clk_div2``, ``clk_div4``
     - 27.3, 35.2, 7.6 ps
     - 36.1, 32.7, 25.7 ps
   * - skew across crossing pairs at SS
     - within 20.3 ps
     - within 17.2 ps
   * - port registers from their mean
     - within 7.3 ps
     - -6.2 to 4.1 ps
   * - memory clock lead at SS
     - -3.0 to 29.1 ps
     - 4.4 to 25.3 ps
   * - hold buffers
     - 2,713
     - 2,369
   * - workload power at TT, clock trees
     - 142.46 mW, 12.01 mW
     - 143.00 mW, 12.50 mW
   * - static drop, VDD and VSS
     - 1.27%, 1.44%
     - 1.80%, 1.76%
   * - synthesized and placed cells
     - 100,834 (patched copy), 114,812
     - 103,992, 116,722
   * - cells and macros over the core
     - 65.8%
     - 67.2%
   * - spare cells
     - none
     - 90 clusters, 1,710 cells, 219.2 um2, 1.47% of placed cells
   * - scan chains, ``make scan-check``
     - 28,012 flops
     - 28,282 flops, 270 of them spares, each in a chain of its own tree
   * - coverage, lines and branches
     - 99.5%, 99.0%
     - 99.4%, 98.9% without the align bench; 99.5%, 99.0% with it (S20)
   * - mutants, all and control
     - 96.7%, 90.0%
     - 96.7%, 90.0%
   * - SLVT share
     - 1.0%
     - 1.7%

The hold-buffer report of S18 gives each class beside that of S12. The
crossings fell from 662 buffers to 5, none of them needed, and the
window-length inputs carry none. The memory inputs hold 642 buffers, of
which 10 are needed, against 388 and 15 in release 1.2, since the memory
clock lead did not reach the plan's 40 ps. Chains that no mode or corner
needs still hold 1,998 buffers (2,122 in S12), since the route stage repairs
on global-route estimates, which read hold short.

.. list-table::
   :header-rows: 1

   * - Class
     - S12 buffers, needed
     - S18 buffers, needed
   * - input ports into their registers
     - 452, 241
     - 248, 135
   * - crossings into data pins
     - 662, 32
     - 5, 0
   * - memory inputs
     - 388, 15
     - 642, 10
   * - scan links on two leaves of one tree
     - 1,167, 8
     - 1,385, 48
   * - scan links of leaves more than 20 um apart
     - 126, 3
     - 97, 1
   * - scan links from a scan input port
     - 13, 10
     - 16, 13
   * - data pins within one clock
     - 25, 0
     - 74, 5
   * - chains no mode or corner needs
     - 2,122
     - 1,998

The spare report of S18 puts every register within 20.0 um of a spare flop
of its own clock, as a Manhattan distance between cell centres: at most
20.0 um for ``clk_div2`` (``u_rsrp``), 19.9 um for ``clk_ref`` and
``clk_div4``, 18.5 um for the ingress, 19.2 um for the sample buffer and
16.7 um for the ED flags. Three spare flops were upsized to SDFHx2 by the
flow's repair, since spare flops carry no dont_touch.

Setup in ``func`` at SS is +61.7 ps, short of release 1.1's +78.6 ps, which
the plan aimed at. The worst endpoint is ``u_msg_out.out_space`` from the
input ``msg_out_ready`` (+84.8 ps in S12). Against S12, its reference
register for the input delay, a gated reference-table flop, arrives 30.1 ps
later, its capture flop only 24.8 ps later, the data from the port takes
22.7 ps more, and the setup time gives back 4.9 ps. Of the data's loss,
11.7 ps is the port buffer, a BUFx2 that the place stage now holds at its
first size (31.7 ps), where S12's repair had upsized it to BUFx6f
(20.0 ps). Behind it lie a lane's peak magnitude (+63.2 ps, +99.1 in S12),
the carrier window lengths from the parser (+64.9 ps, +94.3) and the
scheduler's sweep late flags (+67.2 ps, +99.7), register paths of the new
placement. The align port decode, the worst path of release 1.2, now stands
at +92.6 ps.

What failed or went unchecked: the memory clock lead (open, in
``signoff/pending``), the setup aim of +78.6 ps, and utilization, which rose
1.4 points with the spares and a new placement, not the 0.45 that the plan
expected. Holding the port buffers at their first size costs setup on the
port paths, and letting the repair resize them while it keeps them in place
was not tried. The hold chains that no mode needs were
not removed. The register paths behind the worst endpoint were compared by
slack only, not traced cell by cell.
