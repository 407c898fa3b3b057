Full sign-off run S3
====================

Run S3 judged the final layout of run R2 with every check, on four cores, in
53 minutes, after two changes to the sign-off configuration. The three
functional clocks are declared related, and the bump feed points are written
by ``scripts/bump_sources.py`` from the final DEF: each rail's 16 um pads
stand on a 50 um grid, the VSS grid half a pitch from the VDD grid, and each
pad feeds five points on every M9 strap of its rail beneath it. S1 had
failed ``ir`` with one point on each of two straps per pad, at the bump
places of the eight-lane outline, one of which lay outside the six-lane die.

::

  PASS  slack        39 of 39 items passed
  PASS  clocks       13 of 13 items passed
  PASS  ir           2 of 2 items passed
  PASS  drc          3 of 3 items passed
  PASS  lvs          7 of 7 items passed
  OPEN  crossings    2 of 3 items passed
  FAIL  record       0 of 1 items passed
  SIGNOFF FAIL dme (not signed off): 27 passed; failed: record; open: crossings

.. list-table::
   :header-rows: 1

   * - Figure
     - S1 (R1)
     - S3 (R2)
   * - static drop, VDD
     - 3.99%
     - 2.39%
   * - static drop, VSS
     - not computed, a feed point off the die
     - 2.97%
   * - setup at SS, ``func``
     - +83.5 ps
     - +103.5 ps
   * - hold at FF
     - +7.1 ps
     - +7.3 ps
   * - workload power at TT
     - 165.5 mW
     - 165.6 mW
   * - mutants caught, all and control
     - 28 of 30, 18 of 20
     - 28 of 30, 18 of 20

The record check failed only because ``signoff/pending`` still held its row
while the run wrote ``runs/signoff.csv`` with ``--record``. The file is
committed and the row removed, so the next run compares against it.

The crossing search still takes ``clk_div4`` as unrelated to ``clk_ref``,
with 56,547 register pairs unlisted, although ``related_clocks`` names the
three clocks. A trial on a scratch copy whose constraints left out the two
``set_max_delay`` lines between ``clk_div2`` and ``clk_div4`` listed no
crossing, so the search reads those bounds as an unrelated pair. They stay,
because the plan gives every crossing one ``clk_ref`` period, and the item
is a ``tool:`` row. The crossing report (``crossing_report.rst``) stands in.

The VSS drop of 2.97% leaves little margin. Its worst point is the
south-west corner, 33 um from the nearest VSS pad. The workload power is
nearly three times the plan's first estimate of 60 mW, and the power check
puts 93.5 mW of it in the memories, against the 28.4 mW of the plan's macro
figures. ``make signoff`` was not run as one
command: its clean rebuild to GDS, this run and each project script were
run separately.
