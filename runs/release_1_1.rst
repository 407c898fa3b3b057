Release 1.1 runs
================

Release 1.1 holds the reference table's taps still behind word clock gates
(``reference_table_layout.rst``). Its layout was judged in run S8, one
``make signoff`` on a clean clone of commit ``5c48c55`` with an empty build
folder, at the pinned thread counts, started in the background. The clone
held the RTL, the stitch by word and the power goal, but not yet the
reference-write benches, which change no layout.

::

  S8  SIGNOFF PASS dme: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  S8  PASS  goals        3 of 3 items passed
  S8  power_mw: 142.32 (at most 150)
  S8  clock report func SS: within every limit
  S8  crossing report: every crossing meets setup, hold and skew
  S8  handoff check shift SS: PASS, 154 ports judged, 0 not judged, 4 untimed, largest difference 0.64 ps, tolerance 2 ps
  S8  hold buffers func FF: 2707 buffers, 1881 chains, 1907 sinks (1 untimed), 27967 scan links
  S8  VT SHARE PASS: SLVT 1.0% of cells (limit 25%)
  S8  scan flush: PASS
  S8  unknown control outputs: PASS

S8 took 38.8 min on eight cores and rebuilt the final DEF of run T5 byte for
byte. Its ``--record`` wrote ``runs/signoff.csv``.

.. list-table::
   :header-rows: 1

   * - Figure
     - S6, release 1.0 (``c72eb68``)
     - S8, release 1.1 layout (``5c48c55``)
   * - verdict
     - PASS
     - PASS
   * - setup at SS, hold at FF
     - +105.6 ps, +5.9 ps
     - +78.6 ps, +6.8 ps
   * - worst crossing, setup and hold
     - +100.7 ps, +11.2 ps
     - +73.0 ps, +13.6 ps
   * - static drop, VDD and VSS
     - 1.27%, 1.69%
     - 1.27%, 1.44%
   * - workload power at TT
     - 164.6 mW
     - 142.3 mW
   * - clock tree power (sign-off figure)
     - 14.4 mW
     - 12.0 mW
   * - reference table power
     - 20.85 mW
     - 0.85 mW
   * - synthesized, placed, routed cells
     - 100,862, 105,271, 109,327
     - 103,992, 110,485, 114,291
   * - cells and macros over the core, synthesized and routed
     - 55.7%, 63.5%
     - 57.1%, 65.6%
   * - hold buffers
     - 3,418
     - 2,707
   * - SLVT share
     - 0.7%
     - 1.0%
   * - bench cycles of the workload run
     - 122,362
     - 127,738

Power by unit comes from ``scripts/unit_size.py power`` on each run's
instance table, final netlist and report, with the typical Liberty files
that the power check read (``unit_size.rst``). The two columns are in the
plan (Power).

Setup slack fell by 27 ps. The worst path lies in the scheduler, from a
sweep's span register to its late flag (+78.6 ps), and the next ones are
``clk_div4`` to ``clk_ref`` crossings into the scheduler's window lengths.
The table's select path kept +121.8 ps at placement. The block was placed
anew around the larger table, which moved from the south-west to the
south-east, and the scheduler's paths grew. That was seen in the layout
pictures and the reports and not traced path by path. The workload run of the bench takes 5,376 more
cycles. It writes the 256 reference words before it measures throughput,
and each write waits for its word's slot, which is now one cycle earlier in
the round. The cause of the longer run was taken from that reasoning and
not traced in the waveforms. Throughput is 15.92 taps per lane per cycle in
both releases.

Release runs S9 and S10
-----------------------

Release 1.1 is commit ``6c4632b``. Run S9 is one ``make signoff`` on a clean
clone of it with an empty build folder, started in the background, and now
also runs the reference-write bench and its rejection of the 1.0 slot. Run
S10 is ``signoff run signoff/dme.toml --release`` in the same clone right
after it, which applies the release bars, leaves nothing open and compares
the run's figures with ``runs/signoff.csv``.

::

  S9   SIGNOFF PASS dme: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  S9   reference slot 1.1: unit bench passed
  S9   reference slot 1.0: rejected by the unit bench, with and without assertions
  S9   VT SHARE PASS: SLVT 1.0% of cells (limit 25%)
  S9   scan flush: PASS
  S9   unknown control outputs: PASS
  S10  PASS  goals        3 of 3 items passed
  S10  PASS  record       21 of 21 items passed
  S10  SIGNOFF PASS dme: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

S9 took 40.2 min on eight cores and S10 31.6 min. S9 rebuilt the final DEF
of S8 byte for byte, with the same clock, crossing, hand-off and hold-buffer
reports, and its ``--record`` left ``runs/signoff.csv`` unchanged, so the
figures of S8 above are also those of the release. The ECO stage ran once,
where S8 had run it a second time before its clock report. No check was
skipped, waived or left open.

Coverage and mutants of the second bench
----------------------------------------

The sign-off command's coverage and mutant checks of S8 ran the main bench
alone, which is what binds at a release. Both passed, with the three
survivors of release 1.0 (``mutants.rst``) and no survivor in the table.
With the second bench added, on the sources of commit ``bf1e7bf`` and in
S9, they passed again with the same survivors, and the main bench alone
reached 99.5% of lines and 99.0% of branches. The
draw numbers them 15, 92 and 97: the first is the mutant 14 of release 1.0,
on the same expression, drawn one place later.

The two reference-write benches were written from the specification and the
table's port list, apart from the RTL. Their writer also read the table's
write-command capture and the comment that gives the 1.1 slot, so the
benches are not wholly independent of the RTL in that part. The top-level
bench uses the SSS candidate jobs of a DRS window, not a sweep, because a
write packet waits for a sweep ahead of it to complete (interface
specification, section Order), so no write can land while a sweep runs.
