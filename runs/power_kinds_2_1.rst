Power and area by cell kind, release 2.1
========================================

Release 2.1 of Spritsail-DME is the metal-only fix of the report sequence
bit on the release 2.0 layout, both signed off in run S21. Release 3.0 takes
back power and area that this layout spends on hold buffers far beyond what
hold needs and on cells sized past what their slack needs. This record
splits the workload power of 2.1 at TT and its placed cells by cell kind,
with the hold buffers apart, as the base that 3.0 is measured against.

Kinds
-----

``scripts/unit_size.py kinds`` reads the same inputs as the ``power``
command of Size and power by unit (section Workload power by unit), and the
cell LEF files for the tap cells, which have no Liberty view. Each cell takes
the first rule that fits, in the order of the table.

.. list-table::
   :header-rows: 1

   * - Kind
     - Rule
   * - Spare flops, spare gates and their ties
     - Name ``spare_*``, split by whether the cell is a flop. Spares that
       the fix wired in keep their names and stay here.
   * - Memories
     - Liberty ``memory`` group. The fixed figure that sign-off adds for each
       memory is the report's macro power less the memories' Liberty power,
       in a row of its own.
   * - Registers, clock gates
     - Liberty flop or latch, Liberty integrated clock gate
   * - Tap cells
     - No Liberty view, LEF class ``CORE WELLTAP``, size from the LEF
   * - Tie cells
     - One output of constant function and no input
   * - Hold buffers
     - Name ``hold<n>``. Such a cell that is not a buffer stops the script.
   * - Clock tree buffers and inverters
     - Buffer or inverter named ``clkbuf_*`` or ``memory_clock_*``, or whose
       outputs reach clock pins alone, through more such cells
   * - Port buffers
     - Buffer that drives an output port or is the only reader of an input
       port, as the place stage holds them. A cell named ``input<n>`` or
       ``output<n>`` that is not one stops the script.
   * - Other buffers and inverters
     - Any other cell whose output is its one input or its complement
   * - Other logic
     - The rest

Fill is left out of the final netlist. The script takes it in the instance
table only with LEF class ``CORE SPACER`` and no power. It stops on a line
of the instance table that it cannot read, on an instance of the table that
the netlist lacks or the reverse, on a cell type that differs between them,
where the internal, switching, leakage or total power of the kinds misses
the report's figure by more than 0.01 mW, and where its placed cells without
the taps differ from the report's count and cell area.

Run
---

S21 stands for the build folder of run S21, ``TT_LIBERTY_FILES`` for the
typical Liberty files of the RVT, LVT and SLVT cells (AO, INVBUF, OA, SEQ
and SIMPLE) and of the two memories, and ``CELL_LEF_FILES`` for the cell LEF
files of the R, L and SL cells::

  scripts/unit_size.py kinds S21/metal_final/dme_top.v S21/signoff/dme-eco/power/instances.tsv \
    S21/signoff/dme-eco/report.json --labels "release 2.1" \
    --liberty TT_LIBERTY_FILES --lef CELL_LEF_FILES

  scripts/unit_size.py kinds S21/metal_final/dme_top.v S21/signoff/dme-eco/power/instances.tsv \
    S21/signoff/dme-eco/report.json \
    --before S21/final/dme_top.v S21/signoff/dme/power/instances.tsv S21/signoff/dme/report.json \
    --labels "release 2.0" "release 2.1" --liberty TT_LIBERTY_FILES --lef CELL_LEF_FILES

Both ran to exit 0, in 13 and 25 seconds.

.. written by scripts/unit_size.py kinds for release 2.1

.. list-table::
   :header-rows: 1

   * - Kind
     - Internal (mW)
     - Switching (mW)
     - Leakage (mW)
     - Total (mW)
     - Share
     - Cells
     - Cell area (um2)
   * - Registers
     - 24.27
     - 2.25
     - 0.08
     - 26.60
     - 18.6%
     - 28,012
     - 10,235.5
   * - Clock gates
     - 0.12
     - 0.00
     - 0.00
     - 0.12
     - 0.1%
     - 259
     - 76.9
   * - Memories, Liberty power
     - 62.50
     - 0.04
     - 2.58
     - 65.11
     - 45.5%
     - 20
     - 5,778.9
   * - Memories, fixed sign-off figures
     -
     -
     -
     - 28.40
     - 19.9%
     -
     -
   * - Clock tree buffers and inverters
     - 4.80
     - 7.43
     - 0.14
     - 12.37
     - 8.7%
     - 2,032
     - 550.5
   * - Hold buffers
     - 0.25
     - 0.11
     - 0.00
     - 0.37
     - 0.3%
     - 2,369
     - 182.4
   * - Port buffers
     - 0.02
     - 0.08
     - 0.00
     - 0.10
     - 0.1%
     - 157
     - 11.4
   * - Other buffers and inverters
     - 0.37
     - 2.42
     - 0.02
     - 2.80
     - 2.0%
     - 25,020
     - 1,361.0
   * - Other logic
     - 3.72
     - 3.12
     - 0.06
     - 6.90
     - 4.8%
     - 56,130
     - 7,053.5
   * - Spare flops
     - 0.22
     - 0.00
     - 0.00
     - 0.22
     - 0.2%
     - 270
     - 98.5
   * - Spare gates and their ties
     - 0.00
     - 0.00
     - 0.00
     - 0.00
     - 0.0%
     - 1,440
     - 120.7
   * - Tie cells
     - 0.00
     - 0.00
     - 0.00
     - 0.00
     - 0.0%
     - 1,033
     - 45.2
   * - Tap cells
     - 0.00
     - 0.00
     - 0.00
     - 0.00
     - 0.0%
     - 8,027
     - 234.1
   * - Total
     - 96.26
     - 15.46
     - 2.88
     - 143.00
     - 100%
     - 124,769
     - 25,748.6

The script also wrote::

  placed standard cells of release 2.1: 124,749, 19,969.644 um2, fill left out 337,603
  clock tree cells of release 2.1 known by their connections alone: 0, named as clock tree but driving other nets too: 2
  port buffers of release 2.1 known by their connections alone: 32 (rebuffer1, rebuffer10, rebuffer11, rebuffer12, rebuffer13, rebuffer14, ...)
  sequential power of release 2.1: 26.819 mW in the report, 26.819 mW in registers and spare flops
  clock power of release 2.1: 12.501 mW in the report, 12.501 mW in clock tree cells, clock gates and other logic that drives clock nets only, 1 (u_clock_reset.u_clock_mux.u_and_or)

The report's sequential and clock power are the kinds' own to the
microwatt, so no buffer of the clock network hides among the other
buffers. Two ``clkbuf_*`` cells at the clock ports feed the data pins of the
clock mux, and the mux itself counts as other logic. The release has no
``memory_clock_*`` cells. Placed standard cells count every cell of the
netlist but the memories, taps included.

The place stage's port buffering named 125 buffers ``input<n>`` and
``output<n>``. Global placement's timing repair had already put 32 buffers,
named ``rebuffer<n>``, alone on ``rst_n`` and 31 bits of ``smp_i``,
``smp_q`` and ``smp_tag``, and the place stage keeps and holds each of them
as its port's buffer. ``clk_ref`` and ``scan_clk`` go straight to the clock
tree.

Hold buffers take 0.9% of the placed standard-cell area. Taking out all but
the roughly 212 that hold needs saves at most 0.33 mW and 166 um2, at their
mean power and size. Of the other buffers and inverters, 18,886 carry
synthesis's names and 6,040 are the setup repair's
``rebuffer<n>`` cells with 1.00 mW and 499.9 um2. That split was counted by
name from the same netlist and table, outside the script.

Release 2.0 against 2.1
-----------------------

Every kind has the same cells and area in both layouts, and no kind's power
moved by 0.01 mW. The total rose by 0.17 uW, 0.16 uW of it in the clock
tree, which was not traced further.

Bad input
---------

An instance table with the first hold buffer's line cut short, one field
missing::

  awk -F'\t' 'BEGIN { OFS = "\t" } !cut && $1 ~ /^hold[0-9]+$/ { NF = 5; cut = 1 } { print }' \
    S21/signoff/dme-eco/power/instances.tsv > short.tsv
  scripts/unit_size.py kinds S21/metal_final/dme_top.v short.tsv S21/signoff/dme-eco/report.json \
    --liberty TT_LIBERTY_FILES --lef CELL_LEF_FILES

::

  unit_size: short.tsv:422449: cannot read 'hold10894\tBUFx4_ASAP7_75t_L\t6.414348376893031e-7\t9.298967995619023e-8\t1.1740290961625988e-9'

The script wrote no table and exited 1.

Unchecked
---------

Power is the workload's at TT alone. Other corners, glitch power and the
scan shift were not measured. The kinds lean on the names that the hold
repair, the place stage and the tree builder give. A hold buffer that a
later step renamed would count as another buffer, and that was not looked
for. The memories' area is their Liberty area, which is smaller than the
LEF outline that the report's macro area measures. The fixed memory figures
come from the report and were not read from the sign-off limits.
The ``power`` command of the same script stops at the first tap cell of
these netlists, which has no Liberty view, and was left as it is. Release
3.0 has no layout yet, so the comparison that its record needs was not run.
