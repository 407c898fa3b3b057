Release 2.1 runs
================

Release 2.1 adds the report sequence bit in metal alone on the release 2.0
database (*Spritsail-DME plan*, Release 2.1). The trial runs X5 to X7 ran
the sign-off command's layout checks on the fix in the working build, whose
release 2.0 layout equals run S18's. The release runs S21 to S23 ran on a
clean clone of the release commit with an empty build folder.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - What ran
     - Verdict
   * - X5
     - ``7d73e79`` with the high tie on the AO22
     - ``--only frozen,equiv,rtl,routing,goals`` on the fix
     - equiv, frozen, routing and rtl passed; goals failed on
       ``cells_added`` 1
   * - X6
     - ``62cb997``, both A inputs on the old D23
     - ``--only frozen,goals``
     - frozen passed, ``cells_added`` 0, ``nets_rerouted`` 10
   * - X7
     - ``00fb578``
     - ``--only drc,lvs,antenna,structure,crossings,electrical,slack,clocks,parasitics,corners``
     - all nine that apply passed, antenna N/A
   * - S21
     - ``00fb578``, the release commit
     - ``make signoff``: the release 2.0 base, ``dme``, the fix, ``dme-eco``
       and every script on both layouts
     - SIGNOFF PASS for ``dme`` (28 passed) and ``dme-eco`` (29 passed),
       every script passed, 103.3 min
   * - S22
     - ``00fb578``
     - ``signoff run signoff/dme.toml --release`` on S21's build, after its
       ``dme`` record
     - SIGNOFF PASS, 29 checks under the release bars, record included,
       58.9 min at four jobs beside S21's fix
   * - S23
     - ``00fb578``
     - ``signoff run signoff/dme-eco.toml --release`` on S21's build, after
       both records
     - SIGNOFF PASS, 30 checks under the release bars, record included,
       65.3 min at four jobs

The edit found every object by query in the release 2.0 database. The
netlist holds the header load as one AND3 net and the nearest net of the
reset tree is active low, so the fix took an inverter for the reset beside
the plan's XOR, NOR, inverter and AO22. The first trial, X5, put the
cluster's high tie on the AO22's second A input as the plan has it, and the
sign-off command counted one cell added: the tie, which has no connection
at all in the release 2.0 netlist, while ``base_layers`` found the same
cells in the same places. Both A inputs now take the old D23, which gives
the same function with no tie, and X6 counted no cell added, removed,
resized or moved and 10 nets rerouted. The hand-off abstract of the first
fixed database had no obstruction, because the design's routing layers,
which the abstract reads, are not part of the DEF that the final stage
reads. The edit now lists them beside the dont_touch list, and the final stage sets
both again. The same run found the abstract's pins in another order than
2.0's, since the DEF read orders the ports anew, so the hand-off LEF is
compared pin by pin and no longer line by line.

The scratch session held 119,464 nets as special nets with 2,561,284 boxes
and routed the 10 changed nets with no violation. The tapped nets kept their
wiring: ``_033113_`` lost two metal patches on M2 and ``_060503_`` one,
which the router laid again, and the spare flop's chain link had one M2
segment replaced around the new joint. No changed net moved on a layer above
V3, and ``[frozen]`` found every layer from V4 to Pad unchanged. The fix
needed no setup or hold repair, and the worst setup and crossing slacks of
release 2.0 stand.

::

  S21  SIGNOFF PASS dme: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  S21  SIGNOFF PASS dme-eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
  S22  SIGNOFF PASS dme: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  S23  SIGNOFF PASS dme-eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
  S21  release 2.0 base: final DEF sha256 742feec3...d52c, equal to run S18's
  S21  metal edit: header load _060503_
  S21  metal edit: reset net _033113_, active low, nearest load 15.4 um from the spare flop
  S21  metal route: 119464 nets held as special nets with 2561284 boxes
  S21  [INFO DRT-0199]   Number of violations = 0.
  S21  frozen: cells_added 0, cells_removed 0, cells_resized 0, cells_moved 0, nets_rerouted 10
  S21  ``spare_x11_y4_flop_clk_div4``  clk_ref   clk_div4      1       523.8       42.3      0.0 to   2.8
  S21  ``u_report.buffer_data[23]*``   clk_div2  clk_div4      1       404.1       50.5      0.1 to   2.2
  S21  changed masks: M1, M2, V1, V2, M3, V3, M4
  S21  hand-off LEF and port list: equal to release 2.0's, and a moved obstruction is rejected
  S21  scan chains: lengths and inversions equal to release 2.0's
  S21  spare report: 90 clusters, 1710 cells, 0 failures
  S21  sequence bench, four states, build/metal_final/dme_top.v: 4 runs passed
  S21  sequence bench on the release 2.0 netlist build/final/dme_top.v: every run failed on a header
  X5   fail cells_added: 1 (at most 0)

Slacks on the changed paths in the functional mode (``make metal-slacks``),
setup and hold at each corner, before the fix on the release 2.0 layout and
after it on the 2.1 layout of S21. A dash marks a point that the layout does
not have.

.. list-table::
   :header-rows: 1

   * - Point
     - Setup SS before, after
     - Hold SS before, after
     - Setup FF before, after
     - Hold FF before, after
   * - D of bit 23 of the report buffer
     - +509.3, +428.6 ps
     - +96.7, +110.1 ps
     - +675.7, +637.3 ps
     - +44.9, +50.5 ps
   * - D of the sequence register
     - -, +523.8 ps
     - -, +94.5 ps
     - -, +684.2 ps
     - -, +42.3 ps
   * - through the reset net ``_033113_``
     - +458.6, +453.2 ps
     - +187.7, +191.2 ps
     - +647.5, +643.9 ps
     - +93.2, +94.9 ps
   * - through the header load ``_060503_``
     - +2,982.4, +2,929.1 ps
     - +174.7, +159.9 ps
     - +3,275.3, +3,253.0 ps
     - +86.0, +81.0 ps
   * - through the spare flop's chain link
     - +3,497.8, +3,409.4 ps
     - +44.1, +58.6 ps
     - +3,541.2, +3,498.8 ps
     - +16.8, +25.1 ps
   * - whole design
     - +55.8, +55.8 ps
     - +24.7, +24.7 ps
     - +223.1, +223.1 ps
     - +5.2, +5.2 ps

.. list-table::
   :header-rows: 1

   * - Figure
     - S18, release 2.0 (``621c4ee``)
     - S21, release 2.1 (``00fb578``)
   * - setup at SS, ``func`` and ``shift``
     - +61.7 ps, +5,610.9 ps
     - +61.7 ps, +5,609.6 ps
   * - setup at FF, ``func``
     - +223.0 ps
     - +223.0 ps
   * - hold at FF, both modes
     - +4.7 ps
     - +4.7 ps
   * - worst crossing, setup and hold
     - +55.8 ps, +5.2 ps
     - +55.8 ps, +5.2 ps
   * - ``clk_div2`` to ``clk_div4`` crossings, worst setup
     - +460.0 ps
     - +404.1 ps, into bit 23
   * - insertion at SS, ``clk_ref``, ``clk_div2``, ``clk_div4``
     - 317.1, 317.9, 309.2 ps
     - 317.1, 317.9, 309.2 ps
   * - skew in a domain and across crossing pairs at SS
     - 36.1 ps, within 17.2 ps
     - 36.1 ps, within 17.2 ps
   * - workload power at TT
     - 143.00 mW
     - 143.00 mW
   * - static drop, VDD
     - 1.80%
     - 1.80%
   * - placed cells, cells and macros over the core
     - 116,722, 67.2%
     - 116,722, 67.2%
   * - wire length, vias
     - 869,198 um, 1,284,499
     - 869,265 um, 1,284,545
   * - hold buffers
     - 2,369
     - 2,369
   * - Liberty models against the netlist
     - at most 0.98 ps
     - at most 0.98 ps
   * - coverage, lines and branches
     - 99.5%, 99.0%
     - 99.5%, 99.0% on the patched RTL
   * - mutants, all and control
     - 96.7%, 90.0%
     - 96.7%, 90.0%, the same three survivors (``mutants.rst``)
   * - spare flops of ``clk_div4`` unused, farthest ``clk_div4`` register
     - 90, 19.9 um
     - 89, 24.3 um (``u_parser.unknown_packets[30]``)

The crossing report bounds the ``clk_div2`` to ``clk_div4`` paths by one
``clk_ref`` period, where the sign-off constraints give them a whole
``clk_div2`` period, so its row for bit 23 reads +404.1 ps where the slack
record reads +428.6 ps. Its named rows give the worst path into each named
register, so the ``clk_ref`` paths into bit 23 appear only in the table of
the ``clk_ref`` to ``clk_div4`` pair, whose worst setup is elsewhere.

Not run or not checked: the fix's fallback at the push register is not
scripted, since bit 23 had 449 ps of margin above the design's worst setup
and the edit stops there rather than build it. The four-state reset run
judges the control outputs, which the sequence register does not reach, so
the register's reset from an unknown start is checked by the sequence
bench's netlist runs in the four-state simulator, whose first header after
each reset must carry 0. The sign-off command's ``rtl`` check rests 101 of
86,748 compare points on random cycles, as in release 2.0. The kit has no
antenna rules and no LVS deck, so ``lvs`` traced metal and vias to the cell
pins only.
