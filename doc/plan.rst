Spritsail-DME plan
==================

Spritsail-DME is the DRS measurement engine of an NR-U handset modem. It
takes one complex sample per ``clk_ref`` cycle from the DFE, measures energy
and occupancy on 16 LBT subbands, searches the SSB band of four carriers for
PSS and for the SSS of up to 32 configured cells, accumulates RSRP and
reports over a 32-bit message channel. It is one flat level, ``dme``, with
the top module ``dme_top``, built on ASAP7 and closed at 1105.92 MHz at the
slow corner (SS, 0.63 V, 100 C) and held at the fast corner (FF). This plan
is the specification of the block's structure, clocking, reset, floorplan and
budgets. What is seen at the ports is specified in the interface
specification (*Spritsail-DME interface*).

Units
-----

.. list-table::
   :header-rows: 1

   * - Unit
     - Module
     - Clock
     - Memories
     - Function
   * - Clock and reset
     - ``dme_clock_reset``
     - ``clk_ref``
     -
     - root clock mux, three root clock gates, divider, reset synchronizer
       and sequencer
   * - Ingress
     - ``dme_ingress``
     - ``clk_ref`` to ``clk_div2``
     -
     - port registers, tag decode, pairs of samples handed to ``clk_div2``
   * - Energy unit
     - ``dme_energy``
     - ``clk_div2``, flags ``clk_ref``
     -
     - two power pipelines, RSSI windows, 9 us ED decision, ED output
       registers
   * - Occupancy statistics
     - ``dme_occupancy``
     - ``clk_div4``
     - 4 x ``fakeram7_256x32``
     - idle and busy run lengths, 32-bin histograms
   * - Sample buffers
     - ``dme_sample_buffer``
     - write ``clk_div2``, read ``clk_ref``
     - 8 x ``fakeregfile_128x64``
     - 512-sample span of each carrier's SSB stream
   * - Correlator pool
     - ``dme_pool``
     - ``clk_ref``
     -
     - ``LANE_COUNT`` lanes of 16 complex taps, bank select, reference
       table
   * - Scheduler
     - ``dme_scheduler``
     - ``clk_ref``
     -
     - DRS windows, PSS peak search, SSS candidates, sweeps, job
       assignment, hand-off
   * - RSRP accumulators
     - ``dme_rsrp``
     - ``clk_div2``
     - 8 x ``fakeregfile_128x64``
     - 32 cells x 8 SSB indices per carrier, 64-bit entries
   * - Messages
     - ``dme_msg_in``, ``dme_parser``
     - port ``clk_ref``, parser ``clk_div4``
     -
     - inbound queue, packets, configuration registers, triggers
   * - Report packing
     - ``dme_report``, ``dme_msg_out``
     - ``clk_div4``, port ``clk_ref``
     -
     - reports and the outbound queue

Size
----

``LANE_COUNT`` is the top's sizing parameter, and 6 to 10 lanes are allowed.
The block has 6, the smallest allowed count and the nearest to the
requirement's size. In release 1.1 it has 103,992 standard cells and 20
memories after synthesis, 110,485 cells after placement and 114,291 after
routing (run S8), which adds the clock trees and 2,707 hold buffers. Release
1.0 had 100,862, 105,271 and 109,327 (run S6). The requirement's 50,000
cells was an estimate, and the design is neither padded nor cut to meet it.

The table counts each unit of release 1.1 in a synthesis that keeps the
units as hierarchy. That netlist has 103,875 standard cells, 0.1% fewer than
the flat one, and its counts serve to compare units. Registers are the kit's
flops, whose only output is the inverted QN, and an inverter on QN is one
that reads such an output. A cell of the top level counts with the unit
whose registers its output reaches.

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells
     - Cell area (um2)
     - Registers
     - Inverters on QN
     - Memories
   * - Clock and reset
     - 40
     - 7.4
     - 16
     - 7
     -
   * - Ingress
     - 667
     - 97.8
     - 228
     - 220
     -
   * - Energy unit
     - 17,193
     - 2,595.4
     - 3,696
     - 1,903
     -
   * - Occupancy statistics
     - 2,001
     - 246.0
     - 354
     - 337
     - 4, 1,376 um2
   * - Sample buffers
     - 2,128
     - 299.8
     - 552
     - 548
     - 8, 2,202 um2
   * - Correlator pool, lanes
     - 31,262
     - 4,615.9
     - 7,146
     - 3,686
     -
   * - Correlator pool, bank selects
     - 2,409
     - 339.8
     - 384
     - 384
     -
   * - Correlator pool, reference table
     - 12,928
     - 3,097.7
     - 8,346
     - 112
     -
   * - Correlator pool, PSS reference
     - 117
     - 10.8
     - 0
     - 0
     -
   * - Correlator pool, rounds and read schedule
     - 1,467
     - 210.7
     - 315
     - 267
     -
   * - Scheduler, windows and assignment
     - 18,147
     - 2,445.6
     - 3,476
     - 2,928
     -
   * - Scheduler, hand-off
     - 1,295
     - 170.3
     - 218
     - 218
     -
   * - RSRP accumulators, update
     - 3,382
     - 406.1
     - 512
     - 335
     -
   * - RSRP accumulators, input, squaring and banks
     - 1,598
     - 227.3
     - 295
     - 295
     - 8, 2,202 um2
   * - Messages, inbound queue
     - 1,134
     - 158.2
     - 300
     - 263
     -
   * - Messages, parser and registers
     - 5,600
     - 824.7
     - 1,691
     - 1,672
     -
   * - Report packing, reports
     - 1,380
     - 189.4
     - 138
     - 138
     -
   * - Report packing, outbound queue
     - 1,101
     - 158.3
     - 302
     - 301
     -
   * - Shared between units
     - 10
     - 0.7
     - 0
     - 5
     -
   * - Top level and ports
     - 16
     - 1.2
     - 0
     - 0
     -
   * - Total
     - 103,875
     - 16,102.9
     - 27,969
     - 13,619
     - 20, 5,779 um2

The reference table grew from 10,553 cells and 2,628.7 um2 in release 1.0
to 12,928 cells and 3,097.7 um2, with the 64 column flops, the select and
the 256 word gates in place of the rotation's write selects.

Correlator pool and scheduler
-----------------------------

A job is one reference (a PSS sequence or the SSS of one cell) at 16 lags of
one carrier. A lane does 16 taps each cycle, one for each lag, so a 128-tap
job takes 128 cycles. All lanes run in lockstep rounds of 128 cycles, and the
scheduler assigns each lane its job one round ahead.

The lane is built transposed. Each cycle all 16 lags take the same sample,
and lag ``l`` takes its tap from a 16-stage delay line of the reference, so
lag ``l`` starts ``l`` cycles after lag 0 and finishes at cycle ``l`` of the
next round. A short chain of samples ahead of the lane holds the next job's
first words, read during the previous round. Jobs therefore follow one
another with no idle cycle, without the second window and reference register
of the first plan. A tap ``conj(r) * x`` is computed as ``(1 - j)`` times
``x`` turned by a multiple of 90 degrees, so each accumulator adds 8-bit
values, and the metric ``|Re C| + |Im C|`` is twice the larger magnitude of
the two rotated sums.

The SSS reference table holds 32 cells of 128 taps in flops, written one
word of 16 taps at a time. The taps stay where they are written. Each word
of 32 flops has a clock gate of its own (``dme_clock_gate``), which the table
opens for one ``clk_ref`` cycle in the word's write slot, and ``scan_en``
holds every word gate open in ``shift``, so the tap flops shift with their
chains. A column select takes one tap of all 32 cells, 64 bits, into the
column register, so in round cycle ``c`` the lanes see tap ``c + 1`` and
pick their cell through a 35:1 select (32 cells and 3 PSS references). The
select index is a register of its own that runs two ahead of the round
counter. The select tree takes the slow index bits first and bit 0 last, so
most of it switches only when the upper bits change.

The column register takes the taps of word ``w`` at the ends of round
cycles ``16w - 2`` to ``16w + 13``. A written word lands at the end of round
cycle ``16w - 3``, one edge before the first of them, so a job reads each
word whole, old or new (P1). An assertion in the table flags a word that
lands inside its read window. The taps are not reset, and the references
must still be written again after a reset, as the interface specification
requires.

A job reads 143 samples, 72 words of two samples. Lanes with the same
carrier and span form a group, and each word read is broadcast to the whole
group through each lane's 8:1 bank select. A carrier's two banks serve two
streams: in cycle ``t`` stream 0 reads bank ``t mod 2`` and stream 1 the
other, so no bank is given two addresses in one cycle. Each stream reads word
pairs on a four-cycle cadence, two cycles for the running job and two for
the next job's first words. The scheduler assigns at most two spans per
carrier in one round.

The scheduler issues a job only when all its samples are written (R6) and
drops it as late when one of them has been overwritten (second review, case
2). PSS work goes first, then SSS candidates, then sweep jobs. A lane holds
its SSS result until the carrier's hand-off arbiter takes it, at most once
per ``clk_div2`` cycle, into the carrier's hand-off register, which reaches
the RSRP input register through one 2:1 select (R2).

Clocking
--------

.. list-table::
   :header-rows: 1

   * - Clock
     - Source
     - Frequency
     - Period
   * - ``clk_ref``
     - port, west edge
     - 1105.92 MHz
     - 904.2 ps
   * - ``clk_div2``
     - ``u_gate_div2`` output
     - 552.96 MHz
     - 1808.4 ps
   * - ``clk_div4``
     - ``u_gate_div4`` output
     - 276.48 MHz
     - 3616.8 ps
   * - ``scan_clk``
     - port, south edge, ``shift`` only
     - 100 MHz
     - 10 ns

The root clock mux ``u_clock_mux`` selects ``scan_clk`` while ``scan_mode``
is high. Three integrated clock gates follow it, one for each tree. The
``clk_ref`` gate is always enabled. A two-bit counter on the ``clk_ref`` tree
enables the ``clk_div2`` gate in every second cycle and the ``clk_div4`` gate
in every fourth, so the divided clocks rise with ``clk_ref`` and are high for
one ``clk_ref`` high phase (duty cycles of 25% and 12.5%). In ``shift``,
``scan_en`` holds every gate open. Each tree thus passes one mux and one gate
in both modes, and no register lies in a clock path (R4).

Every crossing between the three functional clocks has a budget of one
``clk_ref`` period. The timer gives that period between ``clk_ref`` and
either divided clock. Between ``clk_div2`` and ``clk_div4`` the sign-off
constraints state the waveforms' own relationship, one ``clk_div2`` period,
so that the three clocks stay one synchronous family for the crossing
search. The layout constraints and the crossing report hold those paths to
the budget in both directions, with their hold checks as timed. There is no
multicycle path. A signal that crosses from a slower clock to ``clk_ref`` is a register
held for one slow cycle, which ``clk_ref`` logic samples once, in the cycle
in which ``div2_last`` or ``div4_last`` is high.

The three trees are balanced to one insertion target of about 300 ps from
the ``clk_ref`` pin. The reference table's 256 word gates sit below the
``clk_ref`` root gate, and their branches are balanced with the rest of the
tree. The SRAM clock pins are clocked about 40 ps ahead of
their registers, so the SRAMs' input hold is met by clock-to-output (R9). The
``clk_ref`` port registers on the west, north and east edges hang from one
tree level and stay within 25 ps of their mean arrival (R8).

.. list-table::
   :header-rows: 1

   * - Clock figure
     - Limit
   * - insertion delay, ``clk_ref``
     - 350 ps
   * - insertion delay, ``clk_div2`` and ``clk_div4``
     - 420 ps
   * - skew in a domain and between a crossing's launch and capture
     - 80 ps
   * - uncertainty
     - 27 ps setup, 8 ps hold

Reset
-----

``rst_n`` is asserted asynchronously and released synchronously. It clears
the two flops of the reset synchronizer ``u_reset_sync`` at once, unless
``scan_mode`` is high. Their output passes two more plain ``clk_ref`` flops
before it reaches anything else, so a fall of ``rst_n`` close to a clock edge
resolves before the sequencer samples it (second review, case 3). The
sequencer, on ``clk_ref``, then

1. asserts the ``clk_ref``, ``clk_div2`` and ``clk_div4`` domain resets
   together, at the third ``clk_ref`` edge after ``rst_n`` falls,
2. clears the divider once, in the first cycle after the synchronized
   ``rst_n`` is released, and lets it run,
3. holds the resets for 8 more ``clk_ref`` cycles, two ``clk_div4`` edges,
4. releases all three at the following edge where the three clocks rise
   together, the 13th edge that sees ``rst_n`` high.

The divider runs through the whole reset, so the divided domains are reset
on live clocks (R5). The plan first cleared it as reset began. That start is
an edge of the synchronized reset, which never resolves from an unknown
power-up state in a four-state simulation, so the clear moved to the release
edge, which is known in every case.

Every other flop has a synchronous reset of its domain, because no ASAP7 scan
flop has an asynchronous one. The minimum ``rst_n`` low time is 4 ``clk_ref`` cycles, which
covers the synchronizer and the two following flops. No domain can be reset
alone from outside. The interface specification gives what each port does in
and after reset.

Scan
----

In ``shift``, ``scan_mode`` and ``scan_en`` are high and every flop, the
divider's and the reset synchronizer's included, shifts on ``scan_clk``
through 16 chains. The flops are swapped for scan flops after the floorplan
and stitched after global placement. Each chain stays within one clock
tree, since a link between two trees sees the derate on both gate branches
and needed a hold buffer in most cases (``hold_buffers.rst``). The chains
are shared out so that the longest is as short as the split allows: 11 on
the ``clk_ref`` tree of about 1,876 flops, 3 on ``clk_div2`` of 1,717 and 2
on ``clk_div4`` of about 1,092. Within a tree the flops are cut into strips
by x, and each chain snakes through columns about 12 um wide in its strip.
The 32 flops of a reference table word take the word's centre as their
place, so they follow one another on the branch of their word gate, and
only the first and last link of a word cross to another branch
(``reference_table_layout.rst``).
ASAP7's scan flop has only an inverted output, so chains invert. No chain
ends on the synchronizer's first stage. The SRAMs are not scanned.

Timing budgets
--------------

Budgets are the ``clk_ref`` period less 27 ps of setup uncertainty, with the
port shares of the specification taken outside.

.. list-table::
   :header-rows: 1

   * - Path
     - Budget
     - Content
   * - buffer read, RAM to lane input register
     - 877 ps
     - 240 ps access, 8:1 select in three levels, at most 60 um of wire
   * - read address and enable into the RAMs
     - 877 ps
     - register, wire, 55 ps RAM setup
   * - lane hand-off into the RSRP input register
     - 877 ps less crossing skew
     - one 2:1 select
   * - accumulator update on ``clk_div2``
     - 1781 ps
     - 240 ps read, 48-bit add, forwarding mux, 55 ps write setup
   * - sample inputs (45% outside)
     - 470 ps
     - port to first register
   * - message inputs and outputs (50% outside)
     - 425 ps
     - port to register, register to port
   * - ED outputs (55% outside)
     - 380 ps
     - register clock to port

The SRAM views are typical only, with 218 ps access, so sign-off derates
their delays and their setup and hold times by 10% at every corner, which
makes both checks 55 ps. Every figure that rests on them is an estimate.
Synthesis maps to LVT. Repair may use SLVT on at most 25% of cells. Long
paths are fixed in the RTL until placed timing at SS, with scan flops, clock
gates, 5% OCV and uncertainty, is within 5% of the period on every clock.

ED latency
----------

ED latency is counted from the ``clk_ref`` edge that takes a window's last
sample at the port to the edge that changes its flag. The limit is 16
cycles.

.. list-table::
   :header-rows: 1

   * - Step
     - ``clk_ref`` cycles
   * - pairing
     - 1
   * - wait for a ``clk_div2`` edge
     - up to 2
   * - square, sum, accumulate, decide (four ``clk_div2`` stages)
     - 8
   * - output register
     - 1
   * - total
     - up to 12

Floorplan
---------

Data flows from west to east. The sample port, ``clk_ref`` and ``rst_n``
enter on the west edge, the message channels on the north edge, the ED flags
leave on the east edge and the scan ports sit on the south edge.

::

                       north: msg_in_*, msg_out_*
  +-------+-----+--------+-----+---------------------+-----+--------+-----+-----+
  |       | SB  |        | SB  | messages, config,   | RS  |        | RS  |     |
  |ingress| A   | bank   | B   | reference table     | C   | RSRP   | D   | ED  |
  |       | x4  | select,|     +---------------------+ x4  | update | x4  | out |
  |       | MY  | sched- | R0  | lanes               | MY  | logic  | R0  |regs |
  |       |     | uler   |     | clock root, divider |     |        |     |     |
  +-------+-----+--------+-----+---------------------+-----+--------+-----+-----+
  | energy unit                      | occupancy statistics, 4 RAMs in 2 pairs |
  +------------------------------------------------------------------------------+
    west: smp_*, clk_ref, rst_n       south: scan_*             east: ed_flag[15:0]

Only the memories and the pins are fixed, and the placer settles the logic
freely. In the release 1.1 layout (``units.png``) the lanes fill the west half
between and east of the sample-buffer columns, the reference table lies in
the south-east quarter around the histogram RAMs, the energy unit in the
centre and east, the scheduler in the north centre, and the messages
between them. Bank select, the sample-buffer logic and the RSRP update logic stand
where the diagram puts them.

The eight sample-buffer banks stand in two columns of four with their pins
facing the bank-select channel between them, and the lanes lie east of them.
The eight RSRP banks stand in two columns of four around their update logic,
east of the lanes. The four histogram RAMs form two facing pairs in the south
band. All macro pins lie on the macro's left edge on M4, so a column that
faces east is mirrored (MY). Stacked banks abut, and each macro column has a
halo that leaves room for a few hold buffers on each input.

The outline is a rectangle with aspect at most 1.5:1 at 56% starting
utilization, fixed at RTL freeze from the synthesized netlist at
``LANE_COUNT`` 6.

.. list-table::
   :header-rows: 1

   * - Step
     - Figure
   * - cell and macro area of the synthesized netlist
     - 21,566 um2
   * - core at 56% utilization
     - 38,511 um2
   * - core, 727 rows of 0.27 um by 3,633 sites of 0.054 um
     - 196.182 x 196.290 um, 38,509 um2, aspect 1.001
   * - die, with a 1.08 um margin on each side
     - 198.342 x 198.450 um, 39,361 um2

A square core keeps the bank columns, 134.4 um of abutting banks, inside the
height with room for the south band, and gives the west to east data path
and the north to south message paths the same length.

Power grid
----------

Signals route on M1 to M7, and M8 and M9 carry power. The grid has M1 and M2
rails and straps on M5 (vertical), M6 (horizontal), M7 (vertical, so that M6
reaches M8), M8 and M9, with the via cut pitches that ASAP7 needs between M6
and M7 and between M8 and M9 (R7).

M8 and M9 carry a VDD and a VSS strap every 6.25 um, each 2.0 um wide, the
widest that M8 allows. Their sheet resistance sets most of the drop from a
bump, so they cover 64% of each layer.

Static IR drop is limited to 3% on each rail. It is judged with the supply
fed at the bumps, each a 16 um pad that feeds five points on every M9 strap
of its rail beneath it. The bumps stand in four rows 50 um apart and eight
columns 25 um apart, centred on the die, and the two rails alternate along
each row, so that each rail has a bump every 50 um in a row. The order flips
from row to row, so that both rails serve each edge alike.

.. list-table::
   :header-rows: 1

   * - Bump sites, from the die's lower left corner
     - Position (um)
   * - rows
     - y = 24.2, 74.2, 124.2, 174.2
   * - columns
     - x = 11.67 + 25 k, k = 0 to 7
   * - rail
     - VDD where row and column numbers add to an even number, VSS where odd

The earlier plan gave each rail its own square lattice, the VSS one half a
pitch off in both axes, with straps 1.6 um wide every 12.5 um. That served
the south-west corner from VSS pads 33 um away, and the drop there reached
2.97% (run S3). The straps and bumps above gave 1.27% on VDD and 1.69% on
VSS in the closure run S5, after a trial on the placement of R2
(``grid_and_bumps.rst``), and 1.27% and 1.44% in release 1.1 (run S8).

Power
-----

The workload power at TT is 142.3 mW in release 1.1 (run S8), measured with
the activity of the bench's workload run, against 164.6 mW in release 1.0
(run S6). Over the core that is 3.7 W/mm2. Most of it is in the memories.
The reference table's taps no longer shift, so the table's registers and the
``clk_ref`` tree below them are quiet except in a write slot.

.. list-table::
   :header-rows: 1

   * - Part
     - Release 1.0, S6 (mW)
     - Release 1.1, S8 (mW)
   * - memories, by their Liberty views
     - 65.1
     - 65.1
   * - memories, by the fixed figures of the sign-off limits (1.6 mW for
       each 128x64, 0.7 mW for each 256x32)
     - 28.4
     - 28.4
   * - registers
     - 46.0
     - 26.7
   * - clock trees and clock gates
     - 14.4
     - 12.0
   * - logic and buffers
     - 10.7
     - 10.2
   * - total
     - 164.6
     - 142.3

The cells and the memories' Liberty views give 113.9 mW in S8, of which
95.6 mW is internal power, 15.5 mW switching power and 2.8 mW leakage. The
fixed memory figures stand outside that split.

By unit, registers, memories and clock gates count where their names place
them. Logic and buffers that synthesis and layout left unnamed count with the
unit whose registers or memories their outputs reach, so logic that writes
another unit's registers counts with that unit. Clock tree buffers count
apart. Both columns come from the same script on each run's instance table
(``unit_size.rst``). The word gates count with the reference table here, so
the clock trees read 14.37 and 11.79 mW, less than the sign-off figures
above.

.. list-table::
   :header-rows: 1

   * - Unit
     - Release 1.0, S6 (mW)
     - Release 1.1, S8 (mW)
   * - Clock and reset
     - 0.05
     - 0.06
   * - Ingress
     - 0.60
     - 0.62
   * - Energy unit
     - 3.96
     - 3.97
   * - Occupancy statistics
     - 3.62
     - 3.61
   * - Sample buffers
     - 37.80
     - 37.73
   * - Correlator pool, lanes
     - 20.44
     - 20.61
   * - Correlator pool, bank selects
     - 1.42
     - 1.49
   * - Correlator pool, reference table
     - 20.85
     - 0.85
   * - Correlator pool, rounds and read schedule
     - 0.52
     - 0.52
   * - Scheduler, windows and assignment
     - 4.90
     - 4.91
   * - Scheduler, hand-off
     - 0.35
     - 0.38
   * - RSRP accumulators, update
     - 0.37
     - 0.37
   * - RSRP accumulators, input, squaring and banks
     - 25.05
     - 25.05
   * - Messages, inbound queue
     - 0.57
     - 0.57
   * - Messages, parser and registers
     - 0.59
     - 0.59
   * - Report packing, reports
     - 0.06
     - 0.06
   * - Report packing, outbound queue
     - 0.42
     - 0.43
   * - Clock trees
     - 14.37
     - 11.79
   * - Shared between units
     - 0.25
     - 0.30
   * - Top level and ports
     - 0.00
     - 0.00
   * - Fixed memory figures of the limits
     - 28.40
     - 28.40
   * - Total
     - 164.59
     - 142.32

The reference table fell from 20.85 to 0.85 mW, under the 3 mW that the
change expected. Its tap flops now switch only in a write slot, and what
remains is mostly the 256 word gates, the column register and the select.
The clock trees
lost 2.6 mW with the 8,192 table flops that the ``clk_ref`` tree no longer
clocks in every cycle. The sign-off configuration holds the release to a
goal of at most 150 mW.

RTL freeze
----------

The RTL is frozen at commit ``9548401``, with ``LANE_COUNT`` 6 and the
outline of the floorplan section. The reports of the first full sign-off
run called for no RTL change: its failures lay in the sign-off
configuration and the power grid. A later RTL change needs a reason from a
report, a review or a failing test, and is recorded in ``runs/``.

Release 1.1 changes the SSS reference table after freeze (commit
``23aebc3``). The reason is the power split of release 1.0 (Power), in
which the table took 20.85 mW of the 164.6 mW workload power, the most of
any logic unit. Its 8,192 tap flops shifted one place in every ``clk_ref``
cycle and were about 40% of the ``clk_ref`` tree's sinks, and the
requirement counts clock-tree toggling in the modem's power plan. The
change keeps the interface, the outline, the pins, the memories, the grid
and the bumps, and its review findings are P1 to P4 of the design review.

Release 1.2: energy-detect slot alignment
-----------------------------------------

Release 1.2 adds the align packet of the interface specification, which
restarts the energy-detect windows of chosen subbands at a known edge. The
block is frozen, so the change is made as an ECO on the release 1.1 final
database, and release 1.1 itself still rebuilds from ``rtl/``, ``tb/`` and
``flow/`` as they are.

The inbound port unit follows the packet framing on ``clk_ref``. It keeps the
count of payload words still due for the word in its port register, with
two flags of that count a cycle ahead, so the decode at the port reads
registers and the opcode alone. An align header is taken at the port, never
enters the queue and is not seen by the parser. It is marked in
``align_taken``, and its mask is gathered from the port register into
``align_mask`` until the next ``clk_div2`` edge takes it. The energy unit
registers the mask in ``align_restart`` for one ``clk_div2`` cycle, and each
set bit clears that subband's ED window position. Position 0 already reads
the sum as empty and makes no decision, so the accumulators, the lanes and
the close stage are untouched, and only the 144 position registers change
(E3). A sample that reaches the lane in the cycle of the clear is dropped,
and the request never lasts two cycles, so a sample in the next cycle always
starts the new window (E4).

.. list-table::
   :header-rows: 1

   * - Register
     - Unit
     - Clock
     - Bits
     - Content
   * - ``payload_remaining``
     - inbound port
     - ``clk_ref``
     - 8
     - payload words still due after the port register's word
   * - ``remaining_zero``, ``remaining_one``
     - inbound port
     - ``clk_ref``
     - 1 each
     - the count is 0 or 1
   * - ``align_taken``
     - inbound port
     - ``clk_ref``
     - 1
     - the port register holds an align
   * - ``align_mask``
     - inbound port
     - ``clk_ref``
     - 16
     - subbands to restart at the next ``clk_div2`` edge
   * - ``align_restart``
     - energy unit
     - ``clk_div2``
     - 16
     - subbands whose ED position clears at the next ``clk_div2`` edge

``align_mask`` to ``align_restart`` is a new ``clk_ref`` to ``clk_div2``
crossing. It is timed within one ``clk_ref`` period like every other
crossing, and the crossing report gives it a row of its own. Nothing else
crosses a clock boundary.

ECO method
~~~~~~~~~~

Release 1.2 kept its change as a patch in ``eco/``, which make applied to a
copy of the sources (``build/patch_source``) together with the new bench and
synthesized at high effort. The stages then worked on the release 1.1 final
database, each writing one of its own. Release 2.0 carries the change in its
source, and the stages stay in ``eco/`` and ``tools/patch.mk`` for the next
functional change, which names its patch, its changed registers and their
units on make's command line. ``make signoff`` does not run them.

.. list-table::
   :header-rows: 1

   * - Stage
     - Script
     - Work
   * - ``patch-insert``
     - ``eco/cones.py``, ``eco/insert.tcl``
     - copy the fan-in cones of the changed and added registers from the
       patched netlist, reuse gates that the release 1.1 layout already
       holds with the same cell and inputs, reconnect the changed
       registers, sweep the gates left dead
   * - ``patch-place``
     - ``eco/place.tcl``
     - take the fill out, place the new cells in the free sites nearest
       their fan-in and fan-out with every start cell locked
   * - ``patch-clock``
     - ``eco/clock.tcl``
     - hang each new flop on the leaf buffer of the nearest flop of its own
       tree, or of the nearest port register for a flop that reads a port,
       and stitch it into that tree's chain ahead of the nearest flop (E2)
   * - ``patch-route``
     - ``eco/route.tcl``
     - repair slew and setup of the new logic on global routes with the
       start cells held, route the changed nets incrementally
   * - ``patch-repair``
     - ``eco/repair.tcl``
     - repair hold of the new logic on extracted wires in the functional
       mode at FF
   * - ``patch-final``, ``patch-gds``
     - ``eco/final.tcl``
     - lay the fill again, check, extract, write the views and the GDS

The changed registers of release 1.2 were the 144 ED positions and the
inbound ``port_valid``. The copy stops with an error if any other register
of the two units has a different set of sources in the patched netlist. The
ECO configuration of release 1.2 (``signoff/dme_eco.toml`` at that release)
kept the ports, pins and their order, the outline, the place of every start
cell, the clock tree and the M8 and M9 grid of the release 1.1 final
database. Its frozen table listed the dead gates by name and the added
registers, which are new clock sinks. The fill needed no entry, since the
frozen check counts no fill cell (E5). Goals on cells added and nets
rerouted came from the patch's synthesized size.

Release 2.0: next base layout with spare cells
----------------------------------------------

Release 2.0 is the next base layout. It carries the release 1.2 function in
its source, spreads spare cells over the core so that a later fix can be
made in metal alone, and fixes the clock and hold findings of release 1.2
that only a new placement can fix. The outline, the ports, pins and their
order, the macros' places and orientations, the grid and the bumps are
those of release 1.2, so the block is pin- and floorplan-compatible with
it. Every tree is built again, so its timing is not that of release 1.2
(S3). The pin placer, given the 2.0 netlist and the pin constraints of the
floorplan, moved 143 of the 159 signal pins, so the floorplan now places
each pin from a list that ``scripts/pin_places.py`` wrote from the release
1.2 final DEF (``flow/pin_places.tcl``). ``make compatibility`` runs the
sign-off command's frozen check of ports, pins, pin order and outline
against that DEF, built from the release 1.2 commit, and the floorplan check
on the macro places.

Source
~~~~~~

The release 1.2 patch is the source of ``rtl/``, ``model/`` and
``tests/align``, and its function and cycle timing are exactly those of
release 1.2. This roll-in is the only RTL change since release 1.1. The
align bench counts its loops with explicit bounds, so that the four-state
simulator runs it as well. Releases 1.0 to 1.2 rebuild from their own
commits.

Spare cells
~~~~~~~~~~~

The spares stand in clusters on a 20 um grid over the standard-cell area.
``flow/spares.tcl`` lays them in after global placement and before the
chains are stitched. It finds the bands between and beside the macro
columns as the free stretches of the core's middle row. A band gets as many
columns as pitches fit across it, and at least one down its middle, so the
ingress band, the bank-select channel, the RSRP update band and the east
band each get one column and the lane area four. Each macro column gets one
down its centre for the rows below its macros. Ten rows 20 um apart cross
the core. A grid point on a macro or its halo moves along its column to the
nearest free row and is dropped within 15 um of another cluster of the
column, and one whose cluster would touch a halo moves clear of it across
the column (S2). The grid gives 90 clusters on 12 columns.

.. list-table::
   :header-rows: 1

   * - Cells in a cluster
     - Count
     - Use in a fix
   * - ``NAND2x1``
     - 4
     - any two-input function with the inverters
   * - ``NOR2x1``
     - 2
     - OR and NOR terms
   * - ``INVx1``
     - 4
     - polarity, and the flop's true output
   * - ``AO22x1``
     - 2
     - a 2:1 select with one inverter
   * - ``XOR2x1``
     - 1
     - a compare or a polarity change under control
   * - ``BUFx4f``
     - 1
     - a net that crosses a unit
   * - ``SDFHx1``
     - 3
     - one flop on each of ``clk_ref``, ``clk_div2`` and ``clk_div4``
   * - ``TIELOx1``, ``TIEHIx1``
     - 1 each
     - the low tie holds every spare input, the high tie is free

A cluster is 19 cells and 2.4 um2, and the 90 clusters are 1,710 cells and
219 um2. Every gate input and each flop's data input hangs on the cluster's
low tie, and gate outputs stay open. Gates and ties carry dont_touch. The
flops are scan flops of the design's kind, with the scan select on
``scan_en``. Each hangs on the root gate of its clock, so the tree builder
gives it a leaf of that tree like any other sink, and the chains take it by
place into a chain of that tree. They carry no dont_touch, since the tree
builder must connect them (S1). A flop of the wrong clock would capture at
the wrong rate, or would have to move to another tree, which a metal-only
fix cannot do. The spares are no part of the synthesized netlist, so
equivalence and the synthesized cell count are unchanged, while the final
netlist, the layout, power and the scan check include them.

A metal-only fix cuts a spare's inputs from the low tie and wires them to
the signals it needs, and wires its output to the load. A spare flop keeps
its clock, scan input and scan select, and the fix rewires only its data
input and the loads of its output. The kit's scan flop has only an inverted
output, which also feeds the next flop of its chain, so a fix that needs the
true value takes an inverter of the same cluster. ``make spare-report``
gives the spares by function and clock, checks that each spare flop sits on
the clock in its name, and gives for each unit and clock the farthest
register from a spare flop of that clock. ``make spare-picture`` draws their
places.

Memory clock lead
~~~~~~~~~~~~~~~~~

The memory clock pins are to lead their registers by 40 ps at SS, so that
the memory inputs need no hold buffers and the read paths gain the same time
(Clocking). Release 2.0 does not reach it and keeps the method of release
1.2. After the tree is built, each memory clock pin gets a buffer of its
own, fed from the input net of the tree buffer above it and placed halfway
towards that buffer, which leads the registers by one tree level less the
longer wire. Feeds from higher tree nets reached 40 ps at most memories in
trial layouts, but every such feed hung a pin and wire on an upper net that
a whole subtree shares and moved its registers later. The ``clk_div2``
memories stand at the far ends of their tree, where its own path is the
fastest way in, and the feeds early enough for them moved every ``clk_div2``
register later by up to 92 ps, past the crossing skew limit. Even six
single climbs of one level more raised the ``clk_ref`` skew from 35 to
63 ps. The record of these trials is in ``runs/``, and the item is open. The
clock report gives the lead of every memory.

Hold rules
~~~~~~~~~~

Hold buffers go in only where a hold check needs them. The layout
constraints cut the hold checks from ``scan_mode`` beside those from
``rst_n``. Both sign-off modes hold ``scan_mode`` constant, and it changes
only with the clocks stopped, so its removal check on the reset
synchronizer's clear stood for an edge that never comes and drew a buffer
chain onto the clear gate in release 1.1. The route stage leaves the
crossings between the three functional clocks out of its hold repair, which
works on global routes, so it no longer pads the window-length inputs or any
other crossing. The ECO stage repairs a crossing that still misses hold on
extracted wires, in the functional mode at FF. The hold-buffer report of the
final layout gives each class beside release 1.2.

Release 2.1: report sequence bit, a metal-only ECO
--------------------------------------------------

Release 2.1 adds a sequence bit to every report header and makes the change
in metal alone, on the release 2.0 database, with its spare cells. No cell is
added, removed, resized or moved, and every layer above V3 stays as it is, so
no base mask changes. The header's bit ``[23]`` is 0 in the first report
after reset and toggles with every later report, and the carrier field
shrinks to ``[22:16]`` (interface specification, Reports).

Source
~~~~~~

The change is one register of the report unit, ``header_sequence`` on
``clk_div4``. It toggles when a header is loaded into the word buffer, only a
reset clears it, and it is the header's bit 23, which is 0 in release 2.0.
It is carried as ``eco/sequence.patch`` on the 2.0 sources by the release
1.2 patch rules (``make metal-source``), so the 2.0 base rebuilds from the
same committed files and the next base layout rolls it in. The patch also
gives the model the bit, and the reference-write bench, which checks each
header against its own constant, the same bit (M1). It adds the sequence
bench (``tests/sequence``), written from the interface specification alone.
Its four runs send reports of all four kinds with unknown kinds between
them, back to back behind a stalled outbound channel, around counters clears
and through resets in mid-run, and check every header word in full. The
locked bench compares whole headers with the model and runs unchanged.

Gate mapping
~~~~~~~~~~~~

The fix takes its cells from cluster ``spare_x11_y4``, the cluster nearest
the bit-23 register ``u_report.buffer_data[23]``, whose ``clk_div4`` flop
stands 12.9 um from it. ``eco/metal_edit.tcl`` finds every object by query.
The kit's scan flop has QN alone, so the true levels of ``report_busy`` and
``header_due`` are the inverters on their QN nets and an empty buffer is the
AND2 of both count bits' QN. The netlist holds the header load, the AND3 of
those three, as one net, ``_060503_``, which the fix taps. The report unit's
reset leaves the clock block on the QN of the ``clk_ref`` register
``reset_div4`` and is buffered on to its loads. The fix taps ``_033113_``,
the net of that tree nearest the spare flop, which is active low, so one
more inverter gives the reset of the plan's next-state function
D = NOR(reset, XOR(QN, load)).

.. list-table::
   :header-rows: 1

   * - Spare cell
     - Use
     - Inputs
     - Output net
   * - ``spare_x11_y4_flop_clk_div4``
     - sequence register
     - D from ``header_sequence_next``, clock, SI and SE as laid
     - QN, its chain link, also to the fix
   * - ``spare_x11_y4_invx1_7``
     - reset polarity
     - ``_033113_``
     - ``header_sequence_reset``
   * - ``spare_x11_y4_xor2x1_12``
     - toggle
     - QN, ``_060503_``
     - ``header_sequence_toggle``
   * - ``spare_x11_y4_nor2x1_4``
     - next state with reset
     - ``header_sequence_reset``, ``header_sequence_toggle``
     - ``header_sequence_next``
   * - ``spare_x11_y4_invx1_6``
     - true output
     - QN
     - ``header_sequence_true``
   * - ``spare_x11_y4_ao22x1_10``
     - bit 23 of the header word
     - old D23 ``_102488_`` on both A inputs, ``_060503_`` with the true output
     - ``header_bit_23``, to the D pin of ``u_report.buffer_data[23]``

The fix takes five gates and one flop. The plan put the cluster's high tie
on the AO22's second A input. The sign-off command counts that tie, which
has no connection at all in the release 2.0 netlist, as an added cell once
it drives a net, so both A inputs take the old D23 instead, which gives the
same function with no tie. The edit clears dont_touch only on the
cells and low net that it rewires and sets it again, and writes the list of
spares used, which the spare report reads (M2). The spare flop keeps its
clock leaf, scan input and scan enable, so the chains keep their lengths and
inversions.

Timing of the fix
~~~~~~~~~~~~~~~~~

The reset leg from ``clk_ref`` and every path into bit 23 from ``clk_ref``
and ``clk_div2`` are crossings with one ``clk_ref`` period. The edit reads
the release 2.0 slacks first, from the 2.0 parasitics (M3). It stops for the
plan's fallback at the push register if bit 23 has less than 60 ps above the
design's worst setup slack, the AO22's delay and its detour to the cluster
and back. The slacks on the changed paths, before the fix on the 2.0 layout
and after it on the 2.1 layout, are in the release record. No setup or hold
repair was needed.

.. list-table::
   :header-rows: 1

   * - Point, functional mode
     - Setup at SS before
     - Hold at FF before
   * - D of bit 23 of the report buffer
     - +509.3 ps
     - +44.9 ps
   * - through the reset net ``_033113_``
     - +458.6 ps
     - +93.2 ps
   * - through the header load ``_060503_``
     - +2,982.4 ps
     - +86.0 ps
   * - whole design
     - +55.8 ps
     - +5.2 ps

Routing and masks
~~~~~~~~~~~~~~~~~

The router would move neighbours of the changed nets and the clock trunks,
whatever their wire type (M4). ``eco/metal_route.tcl`` therefore routes in a
scratch session read from the edited DEF and never saved. It makes every
unchanged net special, with each of its wire boxes and vias as a box of a
special wire, and routes the changed nets on M2 to M4, with M1 for the ways
into pins. A new net and a net that lost a pin are routed whole. A tapped
net keeps its wires, which the router loads as sound, and gets only the
branch to its new pins. The session checks that no changed net has moved on
a layer above V3. ``eco/metal_splice.py`` replaces the changed nets' entries
of the edited DEF by the routed ones, and ``eco/metal_final.tcl`` reads the
spliced DEF into a fresh database, since an incremental read takes no wires,
and sets dont_touch again from the edit's list. It lays no fill, so the base
layers stay those of release 2.0 (M6), and it stops on any wiring fault.

.. list-table::
   :header-rows: 1

   * - Changed net
     - Change
   * - ``header_sequence_true``, ``header_sequence_toggle``,
       ``header_sequence_next``, ``header_sequence_reset``, ``header_bit_23``
     - new, routed whole
   * - ``_102488_``, ``spare_x11_y4_low``
     - pins moved or removed, routed whole
   * - ``spare_x11_y4_flop_clk_div4_shift``, ``_060503_``, ``_033113_``
     - tapped, the new branch routed

The fix changes 10 nets. A comparison of the release 2.0 and 2.1 streams
layer by layer (``make mask-compare``, ``scripts/mask_compare.py``) lists
the masks that change, M1 to M4 and V1 to V3, as the plan expects, with no
placed cell other than a via differing.

Spares after the fix
~~~~~~~~~~~~~~~~~~~~

Cluster ``spare_x11_y4`` keeps its BUFx4f, four NAND2, one NOR2, two
inverters, one AO22, both ties and its ``clk_ref`` and ``clk_div2`` flops,
and the other 89 clusters are whole. The spare report lists the used cells
and what remains of each kind and clock, and measures the distances from
the unused spare flops only. The ``clk_div4`` registers of the report unit
and the parser around the used cluster are now up to 24.3 um from an unused
``clk_div4`` flop, so a later fix there takes a flop from a cluster further
off.

Sign-off of the fix
~~~~~~~~~~~~~~~~~~~

``make signoff`` rebuilds the 2.0 base, signs it off with ``dme``, runs the
fix and signs the 2.1 layout off with ``dme-eco``. That configuration takes
the locked limits, the patched sources and their resynthesised netlist for
``equiv`` and ``rtl``, the four benches, and ``[frozen]`` against the 2.0
final DEF with ports, pins, pin order, outline, ``base_layers`` and
``clock_tree`` kept and every layer above V3 held. Its goals are 0 cells
added, removed, resized and moved, and at most 25 nets rerouted. The release
run records both configurations before the ``--release`` runs (M7).

Release 3.0: hold, setup and power recovery on a new base
----------------------------------------------------------

Release 3.0 is the next base layout. It carries the release 2.1 function in
its source and takes back the hold buffers, setup slack and power that the
2.0 layout spent beyond need and release 2.1 kept. The outline, the ports,
pins and their order, the macros' places and orientations, the grid and the
bumps are those of release 2.1, so the block is pin- and
floorplan-compatible with it. Every cell is placed, every tree built and
every chain stitched anew. The release run is S25, ``make signoff`` of the
release commit, and S26, the ``--release`` run on its build.

Waste and its causes
~~~~~~~~~~~~~~~~~~~~

Of the 2,369 hold buffers in the hold-buffer report of run S18, about 212
are needed. Chains that no mode or corner needs hold 1,998 of them, and the
memory inputs hold 642 where 10 are needed. The route stage repaired hold on
global-route estimates, which read hold short in places. In layout B5 of
release 2.0, 1,304 of its buffers stood on sinks that kept 0 to 10 ps at
sign-off without them, and 855 more on sinks that kept over 10 ps.

Setup in ``func`` at SS is +61.7 ps, short of the +78.6 ps of release 1.1.
The worst path runs from the input ``msg_out_ready`` into
``u_msg_out.out_space``. Against release 1.2 its port buffer, which the
place stage held at its first size, costs 11.7 ps, its reference register
for the input delay arrives 30.1 ps later and its capture register 24.8 ps
later, and the setup time gives back 4.9 ps. The register paths behind it
were compared by slack only. Their cause, found for this release, lies in
the repair margins. The tree stage repaired setup to 10 ps and the route
stage to 5 ps on their estimates, so no repair worked on a path between
those margins and the target.

Source
~~~~~~

The release 2.1 patch is the source, and the function and cycle timing are
exactly those of release 2.1. ``make roll-in-check`` compares
``design.json``, ``rtl/``, ``model/``, ``tb/``, ``tests/reference``,
``tests/align`` and ``tests/sequence`` with the patched copy of release 2.1,
taken from commit ``00fb578``, and fails on any difference.
``make roll-in-check-bad`` gives it a changed copy. Both last ran in CI at
commit ``c244c32`` of release 3.2, since the allocator of 3.3 differs. The
sequence bench is the fourth bench of ``dme``, and ``eco/sequence.patch``
and the ``dme-eco`` configuration are gone. The metal-only stages, which
release 2.1 last ran, stay in ``eco/`` for the next metal fix, made from the
3.0 database with its patch named on make's command line. The functional
ECO stages, which release 1.2 last ran, stay as well.

Hold correlation
~~~~~~~~~~~~~~~~

The route stage's hold threshold and the ECO stage's margin are measured,
not assumed (*Hold correlation of release 2.1*). The measurement takes the
unchanged fixed layout of run S21 and gives each endpoint three hold slacks
at FF, the route stage's estimate on global routes, the ECO stage's timing
on extracted wires in each mode, and sign-off's. The threshold of a class is
the 99th percentile of how far the estimate reads short, in the worse mode,
rounded to 0.5 ps.

.. list-table::
   :header-rows: 1

   * - Endpoint class
     - Estimate less extraction, median in ``func``
     - Estimate short, 99th percentile
     - Threshold
   * - input ports
     - -4.4 ps
     - 9.5 ps
     - 9.5 ps
   * - memory inputs
     - +1.2 ps
     - 6.3 ps
     - 6.5 ps
   * - scan links on two leaves of one tree
     - -0.1 ps
     - 4.3 ps
     - 4.5 ps
   * - other scan links
     - -0.1 ps
     - 2.1 ps
     - 2.0 ps
   * - data pins
     - 0.0 ps
     - 9.8 ps
     - 10.0 ps
   * - data pins of crossings
     - -2.3 ps
     - 10.2 ps
     - left to the ECO stage

The estimate does not read hold short as a whole, but its error runs both
ways. The flow takes one threshold, ``ROUTE_HOLD_ERROR``, the 10 ps of the
data pins. Sign-off lists only its 20 worst hold paths, too few to judge, so
its full table of each endpoint's worst hold slack served for the margin.
On the endpoints under 20 ps on extraction, extraction reads at most 3.9 ps
more slack than sign-off, and the ECO stage's margin, ``HOLD_MARGIN``, is
4 ps. No endpoint of S21 falls under either setting.

Repair order and hold
~~~~~~~~~~~~~~~~~~~~~

The flow repairs timing in this order. From the port-buffer step on, no
step of the route stage takes a path below the floor.

.. list-table::
   :header-rows: 1

   * - Step
     - Stage
     - Timing
     - Aim
   * - setup repair
     - tree
     - placement estimates
     - 80 ps, ``CTS_SETUP_MARGIN``
   * - setup repair
     - route
     - global routes
     - 80 ps, ``ROUTE_SETUP_MARGIN``
   * - port buffer sizes
     - route
     - global routes, SS
     - ports under the floor, ``SETUP_FLOOR`` of 90 ps
   * - power recovery
     - route
     - global routes
     - paths above the floor
   * - input-port hold
     - route
     - global routes, SS and FF
     - ``ROUTE_PORT_HOLD_MARGIN``, -4 ps on the estimate, setup kept at the floor
   * - other hold
     - route
     - global routes, SS and FF
     - misses deeper than ``ROUTE_HOLD_ERROR``, memory inputs left out, setup
       kept at the floor
   * - hold rounds
     - ECO
     - extracted wires, FF, ``func`` then ``shift``
     - 0 ps, then ``HOLD_MARGIN``
   * - setup check of each round with edits
     - ECO
     - extracted wires, ``func`` at SS
     - no new cell on a path below ``SETUP_TARGET``, 78.6 ps

The route stage repairs hold after its setup repair, the port-buffer step
and power recovery, so that no later step slows a padded path. It takes the
input ports first, with both corners timed, and cuts the paths from
registers and memories for that call alone. The estimate reads their hold
4.4 ps short in the median, so they are repaired on it to
``ROUTE_PORT_HOLD_MARGIN``, under the margin, and the ECO stage tops up on
extracted wires those that still miss it. Repaired to 0 ps on the estimate,
the ports kept 77 buffers more than the margin needs (layout L6), and 9 at
-4 ps (layout L7). The stage then pads the other ends only where the
estimate misses hold by more than its error, to a margin of
``-ROUTE_HOLD_ERROR``. Neither call gives slack in hand to an end that
meets its margin. The crossings stay out of the route stage's hold repair,
as in release 2.0, and so do the memory inputs, whose 5 fF pins slow their
drivers once no buffer stands in front of them, which the estimate of a
bare net reads poorly.

The ECO stage repairs the rest on extracted wires, in a round of ``func``
and a round of ``shift`` at FF, each with its own constraints, first to
0 ps and then to the margin (``ECO_MARGINS``). The repair estimates its new
wires before they are routed, and a round straight to the margin put a
second buffer on 55 memory inputs where one, once routed, kept it (layout
L8). After each round with edits,
``flow/eco_setup.tcl`` times ``func`` at SS in a session of its own and
stops the stage, naming the endpoint, where a new cell takes a path below
``SETUP_TARGET``, the setup of release 1.1.

The hold-buffer report judges a buffer needed where its sink keeps less than
``HOLD_MARGIN`` without it, and gives the count at 0 ps beside it. It fails
above 10% unneeded at the margin or above 1,000 buffers in all, and 400 to
700 are expected. ``make hold-buffers-bad`` sets the limit in all to 100 and
must see the report fail.

Setup
~~~~~

The tree stage and the route stage repair setup to the margins in the
table of the repair order, so that every path between the old margins and
the target is worked on. The final stage's extraction read the worst setup
of run S21 6 ps below sign-off. The
port buffers stay held, beside their pins. After the route stage's setup
repair, ``flow/port_buffers.tcl`` takes each port whose worst path keeps
less than the floor, clears dont_touch on its buffer alone, tries the LVT
buffer sizes, keeps the one that gives the path most slack at SS and holds
the buffer again. It writes each port's sizes and slacks before and after.
``make setup-trace`` gives
the port path cell by cell with the register paths behind it, so that each
loss is fixed at its cause.

.. list-table::
   :header-rows: 1

   * - Path, ``func`` at SS, ``make setup-trace``
     - S21, release 2.1
     - S25, release 3.0
   * - ``msg_out_ready`` into ``u_msg_out.out_space``
     - +61.6 ps
     - +97.5 ps
   * - a lane's peak magnitude
     - +58.1 ps
     - +105.6 ps
   * - carrier window lengths from the parser
     - +55.8 ps
     - +162.3 ps
   * - scheduler sweep late flags
     - +61.6 ps
     - +95.5 ps
   * - port buffers resized
     - none, held at their first size
     - none needed, every port path kept the floor

Power recovery
~~~~~~~~~~~~~~

After the port-buffer step, if setup on global routes keeps the floor, the
route stage downsizes cells on paths with slack above it
(``flow/power_recovery.tcl``). Each cell whose paths keep 5 ps over the
floor at SS takes the next smaller LVT cell of its family, and keeps it only
where every path through the cell, into its data pin and through the
drivers of its inputs still keeps the floor. A smaller cell is taken only
where no input pin gets more capacitance. No cell changes threshold: the
flow reads the LVT libraries and the SLVT tree buffers and no others, and
no timing, simulation or report script reads an RVT cell, so an RVT cell
would be one that the scan check and the netlist benches cannot elaborate
and that the timing sessions treat as a black box. The clock block, the
tree, the clock gates, the reset synchronizer, the spares, the port buffers
and the cells between the scan ports and their chains are left alone, and
so are the flops, whose size moves the clock of every register on their
leaf. The repair's own power recovery, which the first release candidate
ran, changed no cell. The step runs before every hold repair, since
downsizing slows paths. If setup is short of the floor, the step is
skipped, the route log says so with the setup it found, and the run record
states it. The route log gives setup on global routes before and after the
step, 100.2 and 90.2 ps in S25.

The hold buffers of release 2.1 draw 0.37 mW and take 182.4 um2 (*Power and
area by cell kind, release 2.1*), so most of the saving must come from
sizing. ``make power-kinds`` splits power at TT and area by cell kind, with
the hold buffers apart, for 2.1 and 3.0, and the run record holds its table
(142.61 mW against 143.00 mW in S25, the hold buffers 0.19 mW
against 0.37 mW).

Spares and scan
~~~~~~~~~~~~~~~

The spares of release 2.0 stand, 90 clusters of the same mix with a flop of
each functional clock in each. The spare report now judges every register
within 20.0 um of an unused spare flop of its own clock, between cell
centres, and fails above it. ``make spare-report-far``, which CI runs on the
global placement, gives it a limit that no layout meets. On the 2.1 fixed
layout 24 ``clk_div4`` registers lay 20.25 to 24.3 um from an unused spare
flop, and the farthest register of the 2.0 layout lay 19.98 um from one.

The centre of a square of a 20 um grid already lies 20 um from its corners
by the report's measure, so three rules keep the layout within the limit.
The grid's pitch across and up is rounded down to whole sites and rows,
19.98 um. The three flops of a cluster stand one above the other on its
column's grid point, and a cluster moved across its column to clear a macro
keeps them on the grid point where they clear it. At the end of placement
``flow/spare_reach.tcl`` moves the nearest spare flop of a register's clock
towards any register more than 19.7 um from one and legalizes again, which
leaves 0.3 um for the moves of later stages. In S25 the step moved
four spare flops, and the farthest register lies
19.9 um from a spare flop of its clock.

The chains are stitched anew, and their lengths and inversions come from
``make scan-check`` (16 chains of 1,137 to 1,887 flops, 28,283 in all, in S25).

Memory clock lead
~~~~~~~~~~~~~~~~~

The memory clock lead stays open among the sign-off configuration's pending
items, now with the 3.0 clock report's figure, 14.4 to 26.7 ps at
SS. The route stage leaves the memory inputs to the ECO stage, so their buffers
go in late, on extracted wires, and number 139, 52 of them needed at 4 ps, in
S25.

Compatibility and hand-off
~~~~~~~~~~~~~~~~~~~~~~~~~~

``make compatibility`` builds release 2.1 from commit ``00fb578`` in a
folder of its own, and its DEF came out byte-equal to run S21's. It then
runs the sign-off command's frozen check of ports, pins, pin order and
outline against that DEF, the floorplan check of the macro places, and the
comparison of the hand-off LEF pin by pin and of its obstruction. The
hand-off views come from the 3.0 database. Every tree and chain is new, so a
top that takes release 3.0 re-times its ports and takes the chain lengths
and inversions of the 3.0 scan check.

Figures
~~~~~~~

The release run gives the figures of 3.0 beside those of release 2.1. The
hold buffers needed in 2.1 are those of the new report on S21's layout.

.. list-table::
   :header-rows: 1

   * - Figure
     - S21, release 2.1 (``00fb578``)
     - S25, release 3.0 (``69a4e6a``)
   * - hold buffers
     - 2,369
     - 714
   * - hold buffers needed, at the margin and at 0 ps
     - 506 at 4 ps, 211 at 0 ps
     - 600 at 4 ps, 349 at 0 ps
   * - setup in ``func`` at SS
     - +61.7 ps
     - +98.5 ps
   * - worst crossing, setup and hold
     - +55.8 ps, +5.2 ps
     - +130.5 ps, +4.6 ps
   * - workload power at TT
     - 143.00 mW
     - 142.61 mW
   * - placed standard cells with the taps, and their area
     - 124,749, 19,969.6 um2
     - 124,138, 19,849.3 um2
   * - cells and macros over the core
     - 67.2%
     - 66.9%

Every target is met but one. Of the 714 hold buffers, 16.0% are unneeded at
the 4 ps margin, over the 10% target: the repair puts a second buffer on
memory inputs where the report finds one enough, since it estimates its new
wires before they are routed. Five changes to the hold repair were tried,
the best of which gave 12.0% before the downsizing, and the target stays
open among the sign-off configuration's pending items.

Release 3.1: a 1228.8 MHz speed grade
-------------------------------------

Release 3.1 adds a second level, ``dme-1229``, that runs the block at
1228.8 MHz for a modem whose clock generator gives 10 x 122.88 MHz. It
drops in for release 3.0 pin for pin, with the same source, outline, ports,
pins and their order, macros and their orientations, grid, bumps, spare plan
and hand-off LEF with its obstruction. Only the period, the implementation
settings that the faster clock needs and the layout differ. ``dme`` stays
the release 3.0 layout, byte for byte.

Function at the faster clock
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The specification counts every window and time in samples of a stream, such
as the 276-sample energy-detect window, the RSSI windows and the DRS period,
duration and jitter, or in ``clk_ref`` cycles where it says so, as for the
ED flag latency of at most 16 cycles and the reset lengths. The function and
the benches are therefore those of ``dme``, and no RTL changes. The nominal
streams fill 42.5% of the ``clk_ref`` cycles instead of 47.2%, which the
sample port accepts. The pool evaluates one 128-tap lag per ``clk_ref``
cycle at either grade, so the throughput goal of 15.8 taps per lane cycle
stands. No count in ``clk_ref`` cycles was found that stands for a time of
the specification.

Constraints and budgets
~~~~~~~~~~~~~~~~~~~~~~~

The grade's limits are the locked ``dme-1229`` limits. Every target but the
periods is the requirement's, unchanged.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``dme``
     - ``dme-1229``
   * - ``clk_ref``, ``clk_div2``, ``clk_div4``
     - 904.2, 1808.4, 3616.8 ps
     - 813.8, 1627.6, 3255.2 ps
   * - sample port, 45%
     - 406.9 ps
     - 366.2 ps
   * - message channels, 50%
     - 452.1 ps
     - 406.9 ps
   * - ED flags, 55%
     - 497.3 ps
     - 447.6 ps
   * - scan ports in ``func``, 40%
     - 361.7 ps
     - 325.5 ps
   * - crossing budget, one ``clk_ref`` period
     - 904.2 ps
     - 813.8 ps

Each level's functional mode in its sign-off configuration holds the
``clk_ref`` period in ps as ``CLOCK_PERIOD``. The mode's constraints, the
flow's constraints and settings (``flow/config.mk`` reads it with
``scripts/grade_period.py``), the crossing report's one-period budget, the
benches' four-state runs, the reference and scan reset benches, the
stand-in constraints and the grade's design description all take it from
there. ``designs/dme-1229.json`` is ``design.json`` with the grade's period,
written by ``scripts/grade_design.py``, and CI checks both descriptions
against their levels. The sign-off command gives the benches and the
workload the description's first clock. The crossing report fails where its
budget line is not the grade's period.

The common sign-off configuration keeps what both levels share, the
benches, macros, bumps, scan, crossings and coverage exclusions. Each
level's own file holds its modes, with the period, and its power goal. The
grade's flow times the scan ports in ``func`` against ``clk_ref`` at their
40% share, as sign-off does (``FLOW_SCAN_PORTS_FUNC``), so that no repair
leaves them unseen. ``dme`` keeps the constraints it was built with.

Cutting the period by 90.4 ps takes that much from every ``clk_ref``
register path and crossing. A port path loses only the part that its share
leaves inside the block, 49.7 ps at the sample port, 45.2 ps on the message
channels, 40.7 ps at the ED flags and 54.2 ps at the scan ports in
``func``. Paths inside ``clk_div2`` lose 180.8 ps and paths inside
``clk_div4`` 361.6 ps.

Baseline
~~~~~~~~

Run V1 times the release 3.0 layout of S25, with sign-off's extracted wires,
by the grade's constraints in both modes at SS and FF, by group
(``make grade-baseline``, *Baseline of release 3.0 at 1228.8 MHz*). Every
group meets setup and hold. The least setup is +12.5 ps on ``clk_ref``
register paths, a scheduler sweep's span compare through a 20-bit carry
chain, then +48.5 ps from ``clk_div4`` into ``clk_ref``, +54.6 ps at the
message inputs, +65.8 ps at the scan inputs in ``func`` and +75.1 ps inside
``clk_div2``. The accumulator update, from an RSRP bank's read data through
the 48-bit add into its write data, keeps +208.1 ps, and the buffer reads
+381.8 ps. The divided domains and the crossings kept far more than
the plan's worst case, because the 3.0 repair stopped at 80 ps only on the
paths that needed it.

The baseline decides the settings. No group needs a change of structure,
and every ``clk_ref`` path sits under the 3.0 margins once the period is cut,
so the grade keeps the 3.0 flow and repair order and scales its setup
margins, floor and target by the period. SLVT is allowed where the setup
repairs work, to let them reach the margins with fewer buffers.

Settings
~~~~~~~~

The grade's settings are in ``flow/dme-1229.mk`` and replace those of
``flow/config.mk``.

.. list-table::
   :header-rows: 1

   * - Setting
     - ``dme``
     - ``dme-1229``
   * - ``CTS_SETUP_MARGIN``, ``ROUTE_SETUP_MARGIN``
     - 80 ps
     - 72 ps
   * - ``SETUP_FLOOR``
     - 90 ps
     - 81 ps
   * - ``SETUP_TARGET``, the ECO stage's guard
     - 78.6 ps
     - 70.7 ps
   * - ``ROUTE_HOLD_ERROR``
     - 10 ps
     - 13.5 ps
   * - ``HOLD_MARGIN``, ``ECO_MARGINS``
     - 4 ps, 0 then 4 ps
     - 7.0 ps, 0 then 7.0 ps
   * - SLVT logic cells in the setup repairs, ``REPAIR_SLVT``
     - no
     - at placement, after the tree and on global routes
   * - hold trim pass, ``ECO_TRIM``
     - no
     - after the ECO rounds, then one more round at the margin

Synthesis still maps to LVT. The grade reads the SLVT views of the logic
cells in every stage and script, and the setup repairs may swap a cell to
SLVT or insert SLVT buffers. The electrical repairs, hold repair, power
recovery and the ECO stage keep to LVT, and the SLVT flops and clock gates
are never read. The plan's share is well under the 25% cap, about 7% with
the tree's buffers, which were 1.7% of the cells of 3.0. The gate-level
benches, the scan check and equivalence read the SLVT cells as they read the
LVT ones.

Hold
~~~~

Hold follows the 3.0 method with the error and margin that the hold
correlation measured on the 3.0 layout, 13.5 and 7.0 ps. The 3.0 miss came
from second buffers on memory inputs, which the repair adds while it
estimates its first buffer's new wires. After the ECO rounds the grade runs
the hold trim pass (``flow/hold_trim.tcl``). Three sessions on extracted
wires, ``func`` and ``shift`` at FF and ``func`` at SS, measure every chain
of two or more hold buffers whose last one drives memory input pins alone,
with each buffer's delay on the worst path through it. The pass takes out at
most one buffer of each chain, the one of least delay among those whose
slack less their delay keeps the margin in both modes at FF and whose setup
at SS keeps ``SETUP_TARGET``, and routes the nets again. One more ECO round
at the full margin in each mode then repairs whatever the pass left short.
The hold-buffer report, the spare report, ``make scan-check`` and the hold
correlation run on the grade's own layout.

Power and IR
~~~~~~~~~~~~

Dynamic power follows the clock, so the grade's workload power at TT is
expected near 155 mW, 3.0's 142.61 mW with everything but the
requirement's fixed macro figures scaled by 1.111, plus the leakage of its
SLVT cells. IR drop rises in proportion and stays well under 3%. The run
record gives power by cell kind beside 3.0's (``make power-kinds``).

Compatibility and hand-off
~~~~~~~~~~~~~~~~~~~~~~~~~~

``make grade-compatibility`` runs the sign-off command's frozen check of
ports, pins, pin order and outline of the grade's final DEF against
``dme``'s, the floorplan check of the macro places against it, and the
comparison of the two hand-off LEFs pin by pin and of their obstruction.
``make dme-layout-check`` compares ``dme``'s final DEF with the checksum of
S25's, ``runs/release_3_0_final_def.sha256``, and a copy with one cell moved
must fail it (``make dme-layout-check-bad``). The grade has its own hand-off
views from its database, its crossing report for the six directed pairs and
its skew table.

Figures
~~~~~~~

The release run S30 gives the grade's figures beside those of release 3.0,
which ``dme`` keeps.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``dme``, S25 (``69a4e6a``)
     - ``dme-1229``, S30 (``370343c``)
   * - period
     - 904.2 ps
     - 813.8 ps
   * - setup in ``func`` at SS
     - +98.5 ps
     - +101.8 ps
   * - hold at FF
     - +1.9 ps
     - +5.4 ps
   * - worst crossing, setup and hold
     - +130.5 ps, +4.6 ps
     - +126.2 ps, +7.3 ps
   * - hold buffers, unneeded at the margin
     - 714, 16.0% at 4 ps
     - 895, 4.4% at 7.0 ps
   * - SLVT share
     - 1.7%
     - 7.0%
   * - workload power at TT
     - 142.61 mW
     - 156.29 mW
   * - placed standard cells with the taps, and their area
     - 124,138, 19,849.3 um2
     - 121,817, 19,771.3 um2

Every target of the grade is met. Its workload power is 9.6% above 3.0's,
near the 155 mW planned, and its configuration holds it to a goal of
156.5 mW.

Release 3.2: ``dme`` rebuilt at its measured hold margin
--------------------------------------------------------

Release 3.2 gives ``dme`` a new base layout that repairs hold to the figures
of its own correlation, and hangs the memory clock pins on a branch of each
clock's own. The function, RTL, benches, ports, pins and their order, the
outline, the macros' places and the hand-off LEF with its obstruction are
those of release 3.0. The grade ``dme-1229`` stays the release 3.1 layout,
byte for byte. The release run is S32, ``make signoff`` of the release
commit, with the ``--release`` runs S33 and S34 on its builds.

Cause of the 3.0 miss
~~~~~~~~~~~~~~~~~~~~~

S25 kept 714 hold buffers, of which the hold-buffer report found 16.0%
unneeded at the 4 ps margin, against the 10% target. Most of them were
second buffers on memory inputs, 87 of the 139 there. The ECO repair puts
such a buffer while it estimates the first buffer's wires before they are
routed. ``dme`` repaired to the route-stage error and ECO margin measured on
the release 2.1 layout, 10 and 4 ps, while the correlation of S25's own
layout asks 13.5 and 7.0 ps, and the grade, built with those and the hold
trim pass, ended at 4.4% unneeded.

Hold settings
~~~~~~~~~~~~~

``dme`` takes the grade's hold method with S25's figures. They are settings
of ``dme`` in ``flow/config.mk``, and ``flow/dme-1229.mk`` keeps the grade's
own by plain assignment, since the top make exports one level's values into
the other's make.

.. list-table::
   :header-rows: 1

   * - Setting
     - ``dme`` 3.0
     - ``dme`` 3.2
     - ``dme-1229``
   * - ``ROUTE_HOLD_ERROR``
     - 10 ps
     - 13.5 ps
     - 13.5 ps
   * - ``HOLD_MARGIN``, ``ECO_MARGINS``
     - 4 ps, 0 then 4 ps
     - 7.0 ps, 0 then 7.0 ps
     - 7.0 ps, 0 then 7.0 ps
   * - hold trim pass, ``ECO_TRIM``
     - no
     - yes
     - yes
   * - scan ports timed in ``func`` by the flow, ``FLOW_SCAN_PORTS_FUNC``
     - no
     - yes
     - yes
   * - memory branch, ``MEMORY_CLOCK_BRANCH``
     - no
     - yes
     - no
   * - memory inputs left to the ECO stage in every hold repair of the route
       stage, ``MEMORY_HOLD_AT_ECO``
     - no
     - yes
     - no

Setup margins (80 ps after the tree and on global routes, a floor of 90 ps,
an ECO guard of 78.6 ps), LVT-only logic and the power recovery stay as in
3.0. The hold-buffer report judges need at the margin that the layout was
repaired to, 7.0 ps, with its targets unchanged, at most 1,000 buffers and at
most 10% unneeded. S25 needed 349 buffers at 0 ps and 600 at 4 ps, and the
grade 350 at 0 ps and 856 at 7.0 ps. Need grows by about 85 buffers per ps of
margin, so ``dme`` was expected near 850 needed at 7.0 ps and 900 in all, and
the 1,000 limit is passed near 8.2 ps. The ECO stage is rerun once from the
routed database, at the margin that the new layout's correlation asks, only
where its sign-off hold is below 0 in a mode at FF.

Memory branch
~~~~~~~~~~~~~

The seven feeds of 2.0 bought the memory clock lead with load on upper nets
of the register tree and moved whole subtrees later. The branch of 3.2
moves each clock's memory clock pins off the root gate's net onto a net of
their own, driven by one BUFx16f beside the gate, so the gate's net gains a
single buffer input. No clock gate is added, since the constraints define
each divided clock on its one gate. The tree stage (``flow/cts.tcl``,
``flow/memory_branch.tcl``) then works in this order.

#. Each branch gets a balanced tree of its own, from its head to its
   memories.
#. Tree buffers after each head stand for the lead, three of about 45 ps
   at SS in 3.2 and 3.3 and four of about 59 ps from 3.4 on, and the
   branches are left out of the register tree.
#. The register tree is built. It balances against the time behind each
   head, so the registers end later than the memories by about the
   stand-in delay.
#. The stand-ins come out, and each head moves back onto its root gate's
   net where the tree had hung its input on a leaf.
#. Each leaf of a branch tree, one per memory clock pin, becomes a BUFx6f
   in place of its BUFx12f.
#. Tree buffers are added after each head, one at a time. In 3.2 and 3.3
   they went in until the memories' mean lead over the register mean came
   within three quarters of a buffer's delay of ``MEMORY_CLOCK_LEAD``,
   40 ps. From 3.4 on the rule is that of Release 3.4, Memory clock lead.

A control layout, H1, with the 3.2 hold settings and 3.0's tree came first.
Each branch trial, at most three, ran through the ECO stage and was judged
there by ``make clock-report`` in both modes at SS and FF and by
``make hold-buffers``. The branch is kept only where every clock limit holds
and the buffers needed on memory inputs and the buffers in all fall against
the control. The first trial, H2, met the clock limits but its route stage,
whose setup repair also repairs hold, put 25 chains on the sample buffer's
write data that the report found unneeded. The second, H3, leaves every
memory input to the ECO stage in the route stage and met both counts, and
the third, H4, with two stand-ins, did not. H3's workload power was
143.01 mW and the control's 143.56 mW, both over the goal, and H3's 48
branch buffers drew 0.60 mW. Two layouts beyond the three trials mended
that on H3: H5 built the branch trees from small buffers and lost the
lead, and H6 takes a BUFx6f for each leaf after the register tree stands.
H6 is kept, at 142.92 mW (*Release 3.2 runs*).

Compatibility
~~~~~~~~~~~~~

``make dme-compatibility`` compares the new ``dme`` with the grade's layout,
which is byte-equal to 3.1's and was compared with 3.0's: the sign-off
command's frozen check of ports, pins, pin order and outline, the floorplan
check of the macro places, and the two hand-off LEFs pin by pin with their
obstruction. ``make grade-layout-check`` compares the grade's final DEF with
S30's checksum, ``runs/release_3_1_grade_final_def.sha256``, and a copy with
one cell moved must fail it. ``dme-layout-check`` is retired, since ``dme``
now changes by design. The spare plan, scan chains, grid and bumps stay
those of 3.0, and the spare report, scan check and flush run on the new
layout.

Power
~~~~~

The extra hold buffers cost little (S25's 1,655 fewer buffers saved
0.18 mW), and the branches add a few tree buffers, so ``dme`` was expected
to stay under its 143.0 mW goal, which is unchanged. The run record gives
power by cell kind beside 3.0's (``make power-kinds``), with IR drop, SLVT
share, the crossing report and skew table and the insertion delay.

Figures
~~~~~~~

The release run S32 gives ``dme``'s figures beside those of release 3.0.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``dme``, S25 (``69a4e6a``)
     - ``dme``, S32 (``a1819b4``)
   * - setup in ``func`` at SS
     - +98.5 ps
     - +98.9 ps
   * - hold at FF
     - +1.9 ps
     - +5.8 ps
   * - hold buffers, unneeded at the margin
     - 714, 16.0% at 4 ps
     - 710, 5.9% at 7.0 ps
   * - memory-input buffers, needed at the margin
     - 139, 52 at 4 ps
     - 14, 6 at 7.0 ps
   * - memory clock leads at SS
     - 14.4 to 26.7 ps
     - 35.7 to 57.3 ps
   * - insertion of ``clk_ref`` at SS
     - 293.4 ps
     - 318.5 ps
   * - largest domain skew at SS
     - 43.9 ps
     - 64.3 ps
   * - workload power at TT
     - 142.61 mW
     - 142.92 mW

The need at 7.0 ps came to 668, below the 850 expected, because the memory
inputs need 6 buffers where the grade's 3.0 tree needed 43.

Release 3.3: job allocator and memory checks
--------------------------------------------

Release 3.3 mends the job allocator, derates the memories' setup and hold
checks as the budgets count them, and lays out both levels anew from the
mended RTL. The ports, pins and their order, the outline, the macros'
places, the grid, the spare plan and the hand-off LEF with its obstruction
stay those of release 3.0. The release run is S36, ``make signoff`` of
commit ``0b890fd``, whose layout inputs are those of the release commit.

Job allocator
~~~~~~~~~~~~~

The allocator takes a PSS span only where its three references fit in the
round's free lanes. It compares the next free lane with ``LANE_COUNT - 3``,
so the count never passes ``LANE_COUNT`` and no step of it can wrap in its
``$clog2(LANE_COUNT + 1)`` bits. The assertion ``lane_in_range`` holds it
there in simulation. The staged counts (4 bits) and the outstanding counts
(6 bits) hold at most 10 and 30 jobs, within their widths at every allowed
lane count.

Memory checks
~~~~~~~~~~~~~

Every constraint file derates the memories' check arcs by 1.10, early for
hold and late for setup, beside the 10% on their delay arcs. The flow's hold
repair, its hold-buffer report and the trim pass therefore work against
55 ps at each memory input. ``make memory-hold`` lists sign-off's hold and
setup slack of every memory input pin by pin kind, with the pins under the
7.0 ps repair margin counted. In S36 the worst memory hold slack is 6.2 ps
in ``dme`` and 5.5 ps in the grade, with 4 and 31 pins under the margin
in each mode, and every memory setup slack is 228 ps or more.

Clock tree leaves and hold trim
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Once the register tree stands, every tree buffer that drives no buffer and
no memory becomes ``CLOCK_LEAF_CELL``, a BUFx8, in place of its BUFx12f, in
both levels. The register mean is taken after this, so the memory clock
lead and every later repair see the slower leaves. The hold trim pass takes
out at most one buffer of each chain whose removal keeps the 7.0 ps margin,
on chains that end on memory inputs and on chains fed by an input port's
buffer.

Layouts
~~~~~~~

The first layouts of the new RTL and constraints, J1 and J2, with 3.2's
flow, drew 143.07 and 156.66 mW against the goals of 143.0 and 156.5 mW.
The 966 BUFx12f leaves of ``dme``'s tree drew 3.3 mW inside themselves,
and BUFx8 leaves, timed on J1, would have saved 1.3 mW. J3 and J4 took the smaller
leaves and drew 141.82 and 154.85 mW, with every clock limit held, but the
slower leaves moved ``dme``'s register mean and its route stage's port
repair left 62 buffers beyond the need, so its hold-buffer report found
11.9% unneeded. J5, with the trim pass over port chains, took out 44 and
kept 858 buffers with 7.9% unneeded. The grade's trim found nothing more to
take, so J6 equals J4 by its DEF checksum (*Release 3.3 runs*). S36
rebuilt J5 and J4 byte for byte by their DEF checksums.

The grade's layout of 3.3 left 57 registers over 20.0 um from a spare flop
of their clock, and both levels' memory clock leads fell short of 3.2's.
Release 3.4 mends both.

Release 3.4: spare reach and memory clock lead
----------------------------------------------

Release 3.4 lays out both levels anew from the RTL and constraints of 3.3
with two changes to the tree and route stages. The ports, pins and their
order, the outline, the macros' places, the grid, the spare plan and the
hand-off LEF with its obstruction stay those of release 3.0. The release run
is S37, ``make signoff`` of commit ``25f98ce``.

Spare reach
~~~~~~~~~~~

``flow/spare_reach.tcl`` runs after the last legalization of every stage
that moves cells, which are placement, the tree stage and the route stage.
It moves the nearest spare flop of a register's clock towards any register
more than 19.7 um from one, legalizes, and measures again, for up to four
passes. The setup repairs of the tree and route stages may place cells
again, so the step comes after them. The ECO stage moves only the cells that
it adds, and the trim and final stages move none, so the reach holds in the
final layout. The spare report judges it there.

The step falls short in one way. It takes the registers of a clock from the
timer's register list by clock, and in the flow's constraints the divided
clocks are generated from ``clk_ref``, so it measures a ``clk_ref``
register to the nearest spare flop of any clock. Its 0.3 um in hand is
therefore kept for the ``clk_div2`` and ``clk_div4`` registers only. The
spare report takes each register's own clock, and in S37 the farthest
register lies 19.9 um from a spare flop of its clock on ``dme`` and 19.8 um
on the grade. Trials M6 and M7 took each register's own clock in the step,
but the legalization put a few moved spare flops back where they stood in
every pass, so the step stays as it is and the fix is left to a later
release.

Memory clock lead
~~~~~~~~~~~~~~~~~

Both levels hang their memory clock pins on the branches of release 3.2
(Memory branch), and the grade leaves the feed of release 1.2. The grade
also takes ``dme``'s ``MEMORY_HOLD_AT_ECO``. Four tree buffers stand for the
lead while the register tree is built, since the balance and the branch's
BUFx6f leaves lose about 10 ps of what the stand-ins give. The head of each
branch is then padded, one tree buffer at a time, by two rules.

#. A pad goes in while the branch's earliest-led memory would still lead the
   register mean by ``MEMORY_CLOCK_LEAD`` and 2 ps after one more pad. The
   2 ps cover the change from placement estimates to routed wires.
#. A pad also goes in while the clock's skew, from its latest register to
   its earliest memory, stands over 70 ps on the estimate, since the clock
   report counts the memories in the domain skew and holds it to 80 ps.

The second rule takes precedence over the lead. The grade's ``clk_ref``
memories led by up to 54 ps before their pad, with the latest register
20 ps after the mean, so they take one pad and lead by 38.4 to 41.9 ps.

.. list-table::
   :header-rows: 1

   * - Memory clock lead at SS
     - ``dme``, 3.3
     - ``dme``, 3.4
     - grade, 3.3
     - grade, 3.4
   * - ``clk_ref``
     - 40.5 to 44.1 ps
     - 45.6 to 49.0 ps
     - 12.8 to 30.6 ps
     - 38.4 to 41.9 ps
   * - ``clk_div2``
     - 31.9 to 33.5 ps
     - 45.0 to 46.5 ps
     - 19.7 to 29.1 ps
     - 42.1 to 44.7 ps
   * - ``clk_div4``
     - 36.5 to 36.9 ps
     - 52.1 to 52.4 ps
     - 13.5 to 15.5 ps
     - 42.0 to 42.5 ps

The figures of 3.3 are S36's and those of 3.4 come from layouts M4 and M5,
which S37 rebuilt byte for byte. ``dme`` meets the plan's 40 ps at every
memory. The grade's ``clk_ref`` memories stay up to 1.6 ps short of it, and
the item stays open in the sign-off configuration's pending items.

Verification
------------

The interface specification and an untimed SystemVerilog reference model
(``model/``) come before the RTL. The self-checking top-level testbench
(``tb/``) is written from the specification and the model. Its workload run
saturates the pool with a sweep of 32 cells over the whole buffer of every
carrier and prints ``FIGURE taps_per_lane_cycle``, which must be at least
15.8. The figure counts the sweep's taps per lane over the ``clk_ref`` cycles
from the edge at which the sweep header moves to the edge at which the header
of the RSRP report requested behind it moves. A second bench
(``tests/reference``) rewrites a cell's reference word while jobs run on that
cell and checks that each job used the whole old or the whole new word (P1).
A third bench (``tests/align``) sends align packets and checks each restart
edge from the ports (E1, E4). Its seven runs also go
through the four-state simulator on the RTL and on the final netlist
(``make align-four-state``, ``make align-four-state-netlist``). A fourth
bench (``tests/sequence``) checks every report header in full, its sequence
bit included (Release 2.1). Its four runs go through the four-state
simulator on the RTL and on the final netlist too
(``make sequence-four-state``, ``make sequence-four-state-netlist``), and
must fail on the release 2.0 RTL, whose bit 23 is always 0
(``make sequence-base-bad``). A fifth bench (``tests/lanes``) stages a PSS
span behind five candidate or sweep jobs over every phase of the round and
checks the window's peak, each stop and ``msg_in_ready`` (Release 3.3). Its
two runs go through the four-state simulator on the RTL and on the final
netlist (``make lanes-four-state``, ``make lanes-four-state-netlist``), and
must fail with the allocator's 3.2 room check (``make lanes-faulty-bad``).
The allocator's own bench runs at ``LANE_COUNT`` 6 to 10
(``make lanes-check``) and must fail at 6 and 7 on that check
(``make lanes-check-bad``). The sign-off command runs the five
benches on the RTL and on the netlists,
coverage and mutants, and judges equivalence, crossings, timing in both
modes at SS and FF, the layout, the grid and the decks.
