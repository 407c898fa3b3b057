Release 1.2 runs
================

Release 1.2 is the ECO of the align packet on the release 1.1 final layout
(``eco_release_1_2.rst``). Three runs judged it, each on a clean clone with
an empty build folder, at the pinned thread counts, in the background.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - What ran
     - Verdict
   * - S11
     - ``d8432da``
     - ``make signoff``: release 1.1 to GDS, the ECO, the sign-off command
       on both configurations with ``--record``, the layout scripts on the
       ECO layout
     - SIGNOFF PASS for ``dme`` and ``dme-eco``; the hold-buffer report
       failed
   * - S12
     - ``9613375``, the release commit
     - the same
     - SIGNOFF PASS for ``dme`` and ``dme-eco``, every script passed, in
       91.4 min
   * - S13
     - ``80c3983``, the release commit with S11's figures recorded
     - ``signoff run signoff/dme_eco.toml --release`` on S12's build
     - SIGNOFF PASS, 30 checks passed under the release bars

S11's hold-buffer report could take only 121 of the 2,713 hold buffers out
for its bypass check, because the ECO's hold repair had left dont_touch on
every release 1.1 cell and net in the database. The release commit clears
it before the database is written. Its final DEF is the same byte for byte,
so S11's figures stand for the layout of S12, and S11's ``--record`` gave
the ECO configuration's rows of ``signoff.csv``. S12 rebuilt the release
1.1 final DEF of S9 and the ECO DEF of S11 byte for byte, and its figures
equal S11's. S13 took 49.9 min on six jobs beside S12.

::

  S12  SIGNOFF PASS dme: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  S12  SIGNOFF PASS dme-eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
  S12  clock report func SS: within every limit
  S12  crossing report: every crossing meets setup, hold and skew
  S12  ``u_energy.align_restart*``  clk_ref  clk_div2  16  546.6  54.5  -0.1 to 11.2
  S12  handoff abstract: PASS
  S12  handoff check shift SS: PASS, 154 ports judged, 0 not judged, 4 untimed, largest difference 0.63 ps, tolerance 2 ps
  S12  hold buffers func FF: 2713 buffers, 1887 chains, 1913 sinks (1 untimed), 28010 scan links, 0 memory-launched endpoints
  S12  VT SHARE PASS: SLVT 1.0% of cells (limit 25%)
  S12  scan flush: PASS
  S12  unknown control outputs: PASS
  S12  reference slot 1.0: rejected by the unit bench, with and without assertions
  S13  SIGNOFF PASS dme-eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

.. list-table::
   :header-rows: 1

   * - Figure
     - S9, release 1.1 (``6c4632b``)
     - S12, release 1.2 (``9613375``)
   * - setup at SS, ``func`` and ``shift``
     - +78.6 ps, +5,611.7 ps
     - +60.8 ps, +5,606.8 ps
   * - setup at FF, ``func``
     - +237.7 ps
     - +230.8 ps
   * - hold at FF
     - +6.8 ps
     - +6.8 ps
   * - worst crossing, setup and hold
     - +73.0 ps, +13.6 ps
     - +72.7 ps, +13.6 ps
   * - align request crossing, setup, hold and skew
     -
     - +546.6 ps, +54.5 ps, -0.1 to 11.2 ps
   * - insertion at SS, ``clk_ref``, ``clk_div2``, ``clk_div4``
     - 289.0, 298.9, 284.9 ps
     - 289.7, 299.3, 285.3 ps
   * - skew in a domain at SS, ``clk_ref``, ``clk_div2``, ``clk_div4``
     - 26.8, 35.5, 7.7 ps
     - 27.3, 35.2, 7.6 ps
   * - port registers from their mean, at most
     - 7.3 ps
     - 7.3 ps
   * - memory clock lead at SS
     - -3.0 to 28.7 ps
     - -3.0 to 29.1 ps
   * - workload power at TT, clock trees
     - 142.32 mW, 11.98 mW
     - 142.46 mW, 12.01 mW
   * - static drop, VDD and VSS
     - 1.27%, 1.44%
     - 1.27%, 1.44%
   * - synthesized and placed cells
     - 103,992, 114,291
     - 100,834 (patched copy), 114,812
   * - cells and macros over the core, routed
     - 65.6%
     - 65.8%
   * - cells added, removed, resized, moved
     -
     - 1,086, 565, 0, 0
   * - nets rerouted
     -
     - 2,208
   * - hold buffers
     - 2,707
     - 2,713
   * - scan chains, ``make scan-check``
     - 27,969 flops, chains of 1,091 to 1,876
     - 28,012 flops, chains of 1,091 to 1,892
   * - coverage, lines and branches
     - 99.5%, 99.0%
     - 99.5%, 99.0%
   * - mutants, all and control
     - 96.7%, 90.0%
     - 96.7%, 90.0%
   * - SLVT share
     - 1.0%
     - 1.0%

Power by unit moved only where the patch added logic: the energy unit from
3.97 to 4.02 mW, the inbound queue and port from 0.57 to 0.64 mW and the
clock trees from 11.79 to 11.81 mW, from ``scripts/unit_size.py power`` on
S11's instance table, final netlist and report.

What failed or went unchecked: the expectation of the plan that setup stays
near +78.6 ps was not met on the new port decode (+60.8 ps), and
utilization rose by 0.17 points, not well under 0.1. The memory clock lead
stays open. The align bench's runs were written to build with Verilator,
and its loops use the ``foreach`` form, which the four-state simulator warns
about; it was not run there with the release.
