Sign-off at six lanes
=====================

Sign-off run S1 judged the final layout of run R1 with every check. Run S2
judged the final layout of run R2 (signal wires off the memories on M5)
with every check that the layout or the final netlist can move. Both ran
on four cores. The RTL, the bench, its coverage and its mutants are the
same for both, so S2 left out bench, coverage, mutants, design and lock.

Timing
------

An earlier final layout had failed hold in the functional mode at FF at
three input ports (``smp_i[15]`` into ``u_ingress.port_i[15]`` and two
others), by up to 1.34 ps. The ECO stage now repairs hold on the routed
database by the functional constraints at the fast corner alone, as
sign-off times it, with a 3 ps margin. It buffered 2 endpoints in R1 and 1
in R2, and each ECO route closed with no violation. Neither sign-off run
found a negative slack in any mode at any corner, so TNS is 0 throughout.

.. list-table:: S2, worst slack in ps
   :header-rows: 1

   * - Mode
     - Setup SS
     - Hold SS
     - Setup FF
     - Hold FF
   * - func
     - +103.5
     - +20.4
     - +252.2
     - +7.3
   * - shift
     - +5633.0
     - +22.5
     - +5789.1
     - +7.3

The worst setup path at SS is the scheduler's candidate span register of
carrier 2. The worst hold at FF is a scan shift path inside the PSS
reference table (``stored_a[3807]`` into ``stored_a[3806]``), which both
modes time.

.. list-table:: Before and after
   :header-rows: 1

   * - Figure
     - Earlier final layout
     - S1 (R1)
     - S2 (R2)
   * - hold at FF, func (ps)
     - -1.34 at ``smp_i[15]``
     - +7.1
     - +7.3
   * - setup at SS, func (ps)
     - not recorded
     - +83.5
     - +103.5
   * - hold at FF, shift (ps)
     - not recorded
     - +7.1
     - +7.3

Clocks, from the project's clock report on the R2 layout, with latency
midway between early and late arrival:

.. list-table::
   :header-rows: 1

   * - Clock
     - Insertion SS (ps)
     - Skew SS (ps)
     - Insertion FF (ps)
     - Skew FF (ps)
     - Limit (ps)
   * - ``clk_ref``
     - 267.5
     - 38.9
     - 174.2
     - 27.7
     - 350, skew 80
   * - ``clk_div2``
     - 270.7
     - 38.5
     - 179.3
     - 27.7
     - 420, skew 80
   * - ``clk_div4``
     - 265.4
     - 27.9
     - 169.9
     - 17.9
     - 420, skew 80
   * - ``scan_clk``
     - 265.3
     - 42.1
     - 174.2
     - 32.7
     - skew 80

The 142 ``clk_ref`` port registers lie within 11.8 ps of their mean arrival
at SS and 9.5 ps at FF, and every crossing pair within 18 ps, as
``crossing_report.rst`` gives. Clock pin slew peaks at 34.5 ps at SS.

Failures
--------

S1 passed 26 checks and failed three, each now a row of the pending list.

::

  FAIL  crossings    2 of 4 items passed, 442 s
          fail unlisted/func: 56547 crossings with no [[crossing]] entry
          fail other/rst_n: rst_n: matches no crossing that an earlier entry has not taken
          note: if clk_div4 and clk_ref keep a fixed phase, say so: related_clocks = [["clk_div4", "clk_ref"]]
  FAIL  ir           0 of 2 items passed, 2297 s
          fail drop/VDD: 3.9856 % (at most 3), 27.9 mV at clkbuf_5_39__f__029041_ (30.186, 150.93)
          error drop/VSS: power.sources: ['M9', 204.08, 47.83] lies on no wire of VSS
  ERROR record       0 of 1 items passed, 0 s
          error run: runs/signoff.csv has no row for dme

The crossing check takes ``clk_div4`` as a domain of its own, although
``clk_div4`` and ``clk_div2`` are both generated from ``clk_ref`` on the root
gates' outputs with aligned rising edges, and the pairs of ``clk_div2``
pass. The 52,885 pairs from ``clk_div4`` to ``clk_ref`` and the 3,662 back
are all timed, with the slacks of the crossing report. The configuration
needs ``related_clocks`` for the two clocks. The second ``rst_n`` entry
names the shift mode, which the check does not search, so it matches
nothing.

The static drop on VDD is 3.99% against 3%, at 165.5 mW of workload power
at TT (93.5 mW of it in the memories), where the plan estimated 60 mW. The
feed points in the configuration are the bump sites of the eight-lane
outline. On the six-lane die (198.3 um square) one VSS point lies outside
the die, so the VSS drop was not computed.

.. list-table:: S1, other figures
   :header-rows: 1

   * - Figure
     - Value
   * - router violations, opens, shorts
     - 0, 0, 0
   * - DRC markers judged (80 of 400 windows)
     - 0
   * - DRC markers in rules that stock blocks break, not judged
     - 62,559
   * - LVS (metal and vias traced to the cells' pins)
     - pass
   * - core area
     - 38,509 um2
   * - placed cells (no fill or taps)
     - 114,346
   * - utilization (cells, taps and macros)
     - 65.2%
   * - wire length
     - 731,441 um
   * - SLVT share
     - 0.7%

S1 took 56 minutes, and the machine's memory in use peaked at 25 GB.

S2 status
---------

S2 had passed size, structure, placement, grid, LVS, electrical,
parasitics, corners, slack, equiv, exceptions, clocks, sdc, constrained,
rtl and routing (0 violations, opens and shorts) when this record was
written, 36 minutes in, and its crossing failures were those of the
pending list. Macros, DRC, power, IR drop and gate-level simulation of the
R2 layout were still running, so the DRC figures above are those of R1.

Unchecked
---------

Timing through the memories rests on their typical-only views, with a 10%
derate, so those paths and the memories' power are estimates. The DRC deck
ran on 80 of the die's 400 windows. The crossing check does not search the
shift mode. The project's own scripts passed on the R2 layout: the clock
and crossing reports, the SLVT share, the scan flush of all 16 chains and
the four-state reset run.
