Spritsail-DME interface
=======================

Spritsail-DME takes the DFE's sample port, measures energy and channel
occupancy on 16 LBT subbands, searches the SSB band of four carriers for PSS
and for the SSS of configured cells, accumulates RSRP and reports over a 32-bit
message channel. This document gives what is seen at the ports: the port list,
the message packets, the configuration registers, the reports and the outcome
wherever two requests meet on one address or resource. Clocking, floorplan and
budgets are in the plan.

Ports
-----

Every functional port is sampled or driven by a register on ``clk_ref``.

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Function
   * - ``clk_ref``
     - in
     - 1
     - 1105.92 MHz reference clock
   * - ``rst_n``
     - in
     - 1
     - asynchronous reset, active low
   * - ``smp_valid``
     - in
     - 1
     - a sample is presented in this cycle
   * - ``smp_i``, ``smp_q``
     - in
     - 16 each
     - two's complement I and Q
   * - ``smp_tag``
     - in
     - 5
     - stream tag
   * - ``msg_in_valid``, ``msg_in_data``
     - in
     - 1, 32
     - inbound message word
   * - ``msg_in_ready``
     - out
     - 1
     - the block takes the inbound word in this cycle
   * - ``msg_out_valid``, ``msg_out_data``
     - out
     - 1, 32
     - outbound report word
   * - ``msg_out_ready``
     - in
     - 1
     - the controller takes the outbound word in this cycle
   * - ``ed_flag``
     - out
     - 16
     - energy-detect decision of each subband
   * - ``scan_clk``
     - in
     - 1
     - scan shift clock, 100 MHz, used only when ``scan_mode`` is high
   * - ``scan_mode``, ``scan_en``
     - in
     - 1 each
     - scan mode and shift enable, low in functional operation
   * - ``scan_in``, ``scan_out``
     - in, out
     - 16 each
     - scan chain ends

A word moves on a message channel at a rising ``clk_ref`` edge at which both
valid and ready are high. The sender holds valid and data until then. The
block drives ``msg_in_ready`` and ``msg_out_valid`` from registers.

Sample port
-----------

A sample is taken at every rising ``clk_ref`` edge at which ``smp_valid`` is
high. The port has no back-pressure and takes one sample in every cycle.

.. list-table::
   :header-rows: 1

   * - Tag
     - Stream
     - Rate
     - Destination
   * - 0 to 15
     - subband ``tag`` of carrier ``tag / 4``
     - 30.72 Msps
     - energy unit
   * - 16 to 19
     - SSB band of carrier ``tag - 16``
     - 7.68 Msps
     - sample buffer of that carrier
   * - 20 to 31
     - none
     -
     - dropped and counted in ``dropped_samples``

The nominal streams fill 47.2% of the cycles. Any pattern of valid cycles and
tags is accepted, including samples of one stream in consecutive cycles.

Energy detection
~~~~~~~~~~~~~~~~

Each subband sample gives the power ``p = i*i + q*q`` (32 bits, unsigned).
The energy-detect window is 276 samples of the subband (9 us at 30.72 Msps).
Windows are consecutive and start with the first sample of the subband after
reset. At the end of a window its energy ``E`` (41 bits) is compared with the
subband's ``ED_THRESHOLD``, and the decision is busy when
``E[40:9] >= ED_THRESHOLD``. ``ed_flag[s]`` shows the decision of the last
window of subband ``s``, and is low until the first window ends.

The flag changes at most 16 ``clk_ref`` cycles after the edge that takes the
window's last sample at the port.

An align packet restarts the windows of chosen subbands at a known time (see
Align).

RSSI
~~~~

Each subband sums ``p`` over consecutive windows of ``RSSI_WINDOW`` samples
(48-bit sum). At the end of a window the sum is kept as the subband's RSSI
and the subband's window count is incremented, saturating at 65535. Neither is
cleared by a counters clear. A window length of 0 stops the
subband's RSSI. A change of ``RSSI_WINDOW`` drops the partial sum and restarts
the subband's window at its next sample. Counted from the edge at which the
write's data word moves, a sample taken at that edge or earlier falls in the
old window and one taken 7 or more cycles later in the new, when the packets
before the write have completed and no word but its header waits in the
inbound queue. Between these either is allowed, and each further word waiting
ahead of the data word adds up to 4 cycles. A write of the value already held
changes nothing.

Occupancy statistics
~~~~~~~~~~~~~~~~~~~~

The energy-detect decisions of a subband form runs of equal decisions. A run
of ``L`` windows ends when the decision changes, and bin ``min(L, 32) - 1`` of
the subband's idle histogram (decision idle) or busy histogram (decision busy)
is incremented, saturating at ``2**32 - 1``. The first run starts with the
first decision after reset or after a histogram clear has completed.
Decisions made while the clear runs are not counted. Each histogram has 32
bins of 32 bits.

Sample buffers
~~~~~~~~~~~~~~

Each carrier's SSB samples are written in pairs (words) into a circular buffer
of 256 words, so it holds the newest 512 samples. Sample ``n`` of carrier
``c`` is the ``n``-th SSB sample of that carrier since reset, counting from 0.
A word holds samples ``2k`` and ``2k+1``. A sample counts as written once its
word is complete. A sample ``n`` is overwritten when sample ``n + 512`` is
written.

Correlation
-----------

Samples enter the correlators as 8-bit I and Q: the 16-bit value is shifted
right arithmetically by the carrier's ``SCALE_SHIFT`` and saturated to
-128 to 127.

A reference has 128 taps ``r[k] = (1 - 2a[k]) + j(1 - 2b[k])`` with bits
``a[k]`` and ``b[k]``. The correlation of a reference at lag ``l`` is

``C(l) = sum over k = 0..127 of conj(r[k]) * x[l + k]``

so ``Re C = sum(rI*xI + rQ*xQ)`` and ``Im C = sum(rI*xQ - rQ*xI)``, each 17
bits signed. Its metric is ``|Re C| + |Im C|`` (18 bits).

A job evaluates one reference at the 16 lags ``s`` to ``s + 15`` of one
carrier, where the span start ``s`` is a multiple of 4. It reads samples ``s``
to ``s + 142``. Its result is the lag with the largest metric, the lowest lag
on a tie, with that lag's ``Re C`` and ``Im C``.

PSS references
~~~~~~~~~~~~~~

The three PSS references are constants. With the NR PSS m-sequence
``x(i + 7) = (x(i + 4) + x(i)) mod 2`` and ``x(6..0) = 1 1 1 0 1 1 0``,
reference ``n`` (0 to 2) has ``a[k] = x((k + 43n) mod 127)`` and
``b[k] = x((k + 43n + 64) mod 127)`` for ``k`` = 0 to 127.

SSS references
~~~~~~~~~~~~~~

The block holds 32 cell references, written through the registers
``SSS_REFERENCE``. Word ``w`` of cell ``e`` holds taps ``16w`` to
``16w + 15``: bit ``2t`` is ``a[16w + t]`` and bit ``2t + 1`` is
``b[16w + t]``.

DRS windows and jobs
~~~~~~~~~~~~~~~~~~~~

A carrier measures while it is started. Its DRS windows open at every sample
``n`` with ``n >= DRS_OFFSET`` and ``(n - DRS_OFFSET) mod DRS_PERIOD = 0``
that is written while the carrier is started, and stay open for
``DRS_DURATION + DRS_JITTER`` samples. ``DRS_PERIOD`` of 0 opens no window.

Inside a window opened at sample ``n0`` the block searches PSS over the spans
``s = n0 + 16m`` with ``s < n0 + DRS_DURATION + DRS_JITTER``, in order, each
with the three PSS references. The first span whose best result over the
three references has a metric at or above ``PSS_THRESHOLD`` gives the
window's peak: lag ``P`` and reference ``n``, the lowest reference on equal
metrics. The PSS search of that window
then stops, and results of spans after it are ignored. ``DRS_OFFSET`` and
``DRS_PERIOD`` must be multiples of 4.

After a peak, the block runs one SSS job for each enabled cell (bit ``e`` of
``CELL_ENABLE``) at each SSB candidate ``i`` from 0 to
``CANDIDATE_COUNT - 1``, on the span ``s(i) = 4 * floor((P + SSS_OFFSET + i
* CANDIDATE_SPACING - 8) / 4)``. The result of a job adds to RSRP entry
``(e, i)`` of the carrier.

A sweep trigger runs SSS jobs over the whole buffer. With ``N`` samples
written when the sweep starts, the spans are ``s = o + 16m`` with
``o = 4 * ceil(max(0, N - 512) / 4)`` and ``s + 143 <= N``. Each enabled cell
is searched on each span, and span ``m`` adds to entry ``(e, m mod 8)``.

A job waits until all its samples are written. A job is late when some sample
of its span is overwritten before the job completes: it then adds nothing,
and the carrier's ``late_jobs`` counter is incremented. The controller avoids
late jobs by keeping a carrier's SSB stream paused while a sweep runs on it.
PSS work of a carrier goes ahead of its SSS candidates, and candidates go
ahead of sweep jobs. Each round the scheduler assigns the lanes of the next
round, visiting the carriers in turn from the one after the carrier served
first in the round before, with at most two spans of a carrier. A job whose
samples are written is assigned in the first round with lanes free after the
work ahead of it, and at most 420 ``clk_ref`` cycles after its assignment it
has added to its entry, given its PSS result or been counted late. A late PSS
span counts as three late jobs, and a span that would start before sample 0
is late.

A stop ends the carrier's open window and drops its queued candidates. Jobs
already assigned to lanes still run and add. A window whose peak is not yet
recorded when the stop is carried out records none, even from a PSS span
already in the lanes. A sweep runs whether or not the
carrier is started. A window that opens ends the PSS search of the window
before it, whether that window is still open or its last spans are still in
the lanes, and a peak drops the candidates of an earlier window that wait
for samples. Each window's work therefore completes only if ``DRS_PERIOD`` is
at least ``DRS_DURATION + DRS_JITTER + SSS_OFFSET + 7 * CANDIDATE_SPACING +
512`` samples, which the controller keeps to. Sample numbers are counted modulo ``2**24``, so a change of
``DRS_PERIOD`` or ``DRS_OFFSET`` after ``2**24`` samples phases the windows
from that count.

RSRP
~~~~

Each carrier has 256 RSRP entries, one for each cell ``e`` (0 to 31) and SSB
index ``i`` (0 to 7). An entry holds a 48-bit power sum and a 16-bit count.
A job result ``(Re C, Im C)`` adds ``Re C ** 2 + Im C ** 2`` to the sum,
saturating at ``2**48 - 1``, and 1 to the count, saturating at 65535. The
entries are not reset: a clear must precede the first measurement.

Messages
--------

Each inbound packet is a header word and its payload words.

.. list-table::
   :header-rows: 1

   * - Opcode ``[31:24]``
     - Packet
     - Fields
     - Payload
   * - 0x01
     - write
     - ``[23:16]`` count ``N``, ``[15:0]`` first register address
     - ``N`` data words
   * - 0x02
     - start
     - ``[3:0]`` carrier mask
     - none
   * - 0x03
     - stop
     - ``[3:0]`` carrier mask
     - none
   * - 0x04
     - clear
     - ``[3:0]`` RSRP of each carrier, ``[8]`` histograms, ``[9]`` counters and PSS results
     - none
   * - 0x05
     - sweep
     - ``[3:0]`` carrier mask
     - none
   * - 0x06
     - report
     - ``[15:8]`` kind, ``[1:0]`` carrier
     - none
   * - 0x08
     - align
     - ``[15:0]`` subband mask
     - none

Fields not listed are ignored. A write of ``N`` words writes addresses
``A`` to ``A + N - 1`` in order. Addresses do not wrap, so a word past
``0xFFFF`` is outside the map. A write with ``N = 0`` is malformed: the
header alone is taken and ``malformed_packets`` is incremented. A write word
to an address outside the map is ignored, and ``malformed_packets`` is
incremented once for the packet. A report of an unknown kind is malformed,
sends nothing and increments ``malformed_packets``. A header with any other
opcode is unknown: it is taken alone, ``unknown_packets`` is incremented, and
the next word is read as a header.

Align
~~~~~

An align restarts the energy-detect windows of the subbands in its mask, so
that their 9 us grid starts at a time that the controller knows. It is taken
at the port, like any header only while ``msg_in_ready`` is high, but it does
not enter the inbound queue and does not wait for the packets ahead of it. It
acts at a fixed delay from the edge at which its header moves, however long a
sweep or a report holds the packets queued before it. An align uses no room
in the queue, but the controller that may need one at short notice must keep
``msg_in_ready`` high, by leaving room in the queue.

Edges are numbered from the first rising ``clk_ref`` edge after reset at which
a word can move on the inbound channel, which ends the first cycle in which
``msg_in_ready`` is high. That edge is edge 0. The ``clk_div2`` edges are the even
edges. For an align whose header moves at edge ``A``, the restart edge ``C``
is ``A + 4`` when ``A`` is even and ``A + 5`` when ``A`` is odd. For each
subband ``s`` in the mask:

.. list-table::
   :header-rows: 1

   * - Samples of subband ``s``
     - Outcome
   * - taken at edge ``C - 8`` or earlier
     - belong to the windows before the align; a window whose last sample is
       among them ends and is decided as usual
   * - taken at edge ``C - 8`` or earlier in a window that has not ended
     - dropped, with the window, and no decision is made for it
   * - taken at edge ``C - 7`` or later
     - the first of them starts a new window of 276 samples, and windows
       follow one another from there

Samples of one subband in consecutive cycles are placed by the same rule, so
the first new window of a stream with samples at edges ``C - 8`` and
``C - 7`` begins with the second. ``ed_flag[s]`` keeps its value until the
first new window ends, and the occupancy run of the subband goes on. The RSSI
windows, the histograms and the counters are not touched, and an align is not
counted in ``unknown_packets``. The flag latency bound is unchanged. An align
with an empty mask does nothing.

Order
~~~~~

Packets are carried out one at a time in the order received. A packet starts
only when the one before it has completed:

.. list-table::
   :header-rows: 1

   * - Packet
     - Completes when
   * - write
     - the last word is written, including a reference word into the table
   * - start
     - the carriers are marked started
   * - stop
     - every job of the carriers that was issued has added to its RSRP entry
       or been counted late, and no new job is issued
   * - clear
     - every selected entry, histogram bin and counter is zero
   * - sweep
     - every job of the sweep has added to its entry or been counted late
   * - report
     - the last entry has been read from its store into the outbound queue

While a packet waits, ``msg_in_ready`` falls once the inbound queue is full.
A report waits for outbound space, so the controller must keep accepting
outbound words while it sends triggers, or the inbound channel stalls.
A start issued after a stop and a clear begins on cleared entries, with no
result of an earlier job added.

Configuration registers
~~~~~~~~~~~~~~~~~~~~~~~

Registers are write-only 32-bit words. Bits above a register's width are
ignored. Every register is 0 after reset. The SSS references are not kept
across a reset: the controller writes them again before a job uses them.

.. list-table::
   :header-rows: 1

   * - Address
     - Register
     - Bits
     - Meaning
   * - 0x0000 + 16c
     - ``DRS_PERIOD``
     - 20
     - window period of carrier ``c``, in SSB samples
   * - 0x0001 + 16c
     - ``DRS_OFFSET``
     - 20
     - sample of the first window
   * - 0x0002 + 16c
     - ``DRS_DURATION``
     - 20
     - window length
   * - 0x0003 + 16c
     - ``DRS_JITTER``
     - 20
     - jitter allowance added to the window length
   * - 0x0004 + 16c
     - ``SCALE_SHIFT``
     - 3
     - right shift ahead of the 8-bit saturation
   * - 0x0005 + 16c
     - ``PSS_THRESHOLD``
     - 18
     - metric at which a PSS peak is taken
   * - 0x0006 + 16c
     - ``CELL_ENABLE``
     - 32
     - cells searched on carrier ``c``
   * - 0x0007 + 16c
     - ``SSS_OFFSET``
     - 20
     - samples from the PSS peak to the first SSB candidate
   * - 0x0008 + 16c
     - ``CANDIDATE_SPACING``
     - 20
     - samples between SSB candidates
   * - 0x0009 + 16c
     - ``CANDIDATE_COUNT``
     - 4
     - SSB candidates searched after a peak, 0 to 8
   * - 0x0100 + s
     - ``RSSI_WINDOW``
     - 16
     - RSSI window of subband ``s``, in samples
   * - 0x0110 + s
     - ``ED_THRESHOLD``
     - 32
     - energy-detect threshold of subband ``s``
   * - 0x1000 + 8e + w
     - ``SSS_REFERENCE``
     - 32
     - word ``w`` of cell ``e``'s reference

Carrier registers 0x000A to 0x000F of each carrier and addresses between the
listed ranges are outside the map. ``CANDIDATE_COUNT`` above 8 counts as 8.
A write to a carrier's registers while it is started takes effect at once:
for a window not yet opened, a PSS span not yet issued, or a job not yet
issued. A reference word written during a job is used whole by that job,
either old or new, never part of each. A job that runs while several words
of its cell are rewritten can mix old and new words, so the controller
rewrites a cell's reference only while no started carrier enables it and no
sweep is running.

Reports
~~~~~~~

A report is a header word followed by its payload.

.. list-table::
   :header-rows: 1

   * - Header bits
     - Field
   * - ``[31:24]``
     - ``0xA0 + kind``
   * - ``[23]``
     - sequence bit (release 2.1)
   * - ``[22:16]``
     - carrier of an RSRP report, 0 for other kinds
   * - ``[15:0]``
     - payload length in words

The sequence bit is 0 in the first report sent after reset and the
complement of the previous report's bit in each later one, so a controller
sees a lost or repeated report as two equal bits in a row. A report request
of an unknown kind sends nothing and leaves the sequence bit as it is, as
does a counters clear. A reset in mid-run clears the bit, so the first report
after that reset carries 0 again. In release 2.0 and earlier the bit is
always 0 and the carrier field is ``[23:16]``. A controller that reads
``[23:16]`` as the carrier sees the carrier plus 128 times the bit.

.. list-table::
   :header-rows: 1

   * - Kind
     - Report
     - Words
     - ``clk_ref`` cycles a word
     - Payload
   * - 0
     - RSRP of the carrier
     - 512
     - 8
     - for entry ``8e + i``: sum ``[31:0]``, then ``{count, sum[47:32]}``
   * - 1
     - histograms
     - 1024
     - 20
     - word ``64s + 32b + bin``: subband ``s``, ``b`` 0 idle and 1 busy
   * - 2
     - RSSI
     - 32
     - 6
     - for subband ``s``: sum ``[31:0]``, then ``{window count[15:0], sum[47:32]}``
   * - 3
     - status
     - 19
     - 8
     - the words below

The rate holds while ``msg_out_ready`` is high, and an update that meets a
read of an RSRP entry or histogram bin can slow the report.

.. list-table::
   :header-rows: 1

   * - Status word
     - Content
   * - 0
     - ``dropped_samples``
   * - 1
     - ``unknown_packets``
   * - 2
     - ``malformed_packets``
   * - 3 to 6
     - ``late_jobs`` of carriers 0 to 3
   * - 7 to 10
     - peak of carriers 0 to 3: ``[31]`` found, ``[25:24]`` reference, ``[23:0]`` lag ``P``
   * - 11 to 14
     - peak metric of carriers 0 to 3
   * - 15 to 18
     - windows opened on carriers 0 to 3

Counters are 32 bits and saturate. The peak of a carrier is that of its last
window with a peak. A counters clear zeroes the status words.

A report word holds every event taken at the ports at least ``N`` ``clk_ref``
cycles before its request header moves, and none taken after the word moves.
Between these either is allowed. ``N`` is 5 for a dropped sample, 11 for the
last sample of an RSSI window, 9 for the sample that completes the word of a
DRS window's first sample, and 19 for the last sample of an energy-detect
window, whose decision reaches the histograms.

Requests on one resource
------------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - two samples of one subband in one ``clk_div2`` cycle
     - both are taken, in order, by the two power pipelines
   * - two SSB samples of one carrier in one ``clk_div2`` cycle
     - both are written, in order
   * - back-to-back RSRP updates to one entry
     - each adds, the second to the sum written by the first
   * - RSRP update against a report read
     - the update goes first; an entry is read whole, either before or after
       an update that meets it, and the order is free
   * - RSRP update against a clear sweep
     - an update to an entry that the sweep has passed stays; one ahead of
       it is cleared. A stop ahead of the clear avoids the case
   * - histogram update against a report read
     - the update goes first, and the read waits; the bin is read before or
       after the update, and the order is free
   * - buffer read against a write to the same word
     - a job never reads a word that is not yet written; a word overwritten
       before the job completes makes it late
   * - two lanes on one bank
     - never given two addresses in one cycle; lanes on one span share each
       read
   * - reference write while a lane loads that cell
     - the job uses the whole old or the whole new word
   * - configuration against a trigger
     - a trigger sees every write received before it
   * - outbound queue full
     - the report waits; no word is lost
   * - inbound queue full
     - ``msg_in_ready`` is low; no word is lost
   * - malformed or unknown packet
     - counted as above; the parser resumes at the next header
   * - align behind queued packets, a running sweep or a stalled report
     - the align acts at its own restart edge; the packets ahead of it are
       carried out afterwards in order
   * - align when a window's last sample is taken at edge ``C - 8``
     - that window is decided; the next window starts at edge ``C - 7`` or
       later
   * - align when a window would end with a sample taken at edge ``C - 7``
       or later
     - that window is dropped undecided, and its samples from edge ``C - 7``
       on count in the new window
   * - two aligns on one subband
     - each acts at its own restart edge; when both edges are equal they act
       as one, otherwise the second drops the window that the first started
   * - align and a change of ``RSSI_WINDOW``
     - independent: the RSSI window restarts as its register change says, and
       the energy-detect window as the align says
   * - align and a write of ``ED_THRESHOLD`` still in the queue
     - the align acts first; windows decided before the write is carried out
       use the old threshold
   * - align and a histogram or counters clear
     - independent: the clear runs when the parser reaches it, and decisions
       made while it runs are not counted, as for any clear
   * - align moving at edge 0, the first edge after reset
     - no sample is dropped, since ``C - 8`` lies before the first sample;
       windows start as after reset
   * - align as a write's payload word
     - a payload word is never a header, so it is written as data

Reset
-----

``rst_n`` is asserted asynchronously and must stay low for at least 4
``clk_ref`` cycles, with ``clk_ref`` running. The block holds every domain in
reset until ``rst_n`` has been high for at least 4 cycles and the divided
clocks have had at least two edges in reset, then releases all domains on one
edge at which the three clocks rise together.

.. list-table::
   :header-rows: 1

   * - Port
     - During reset
     - After release
   * - ``msg_in_ready``
     - low from at most 16 cycles after ``rst_n`` falls
     - high from the second cycle after release; a word may move in the
       first cycle in which it is high
   * - ``msg_out_valid``
     - low from at most 16 cycles after ``rst_n`` falls
     - low until a report is requested
   * - ``ed_flag``
     - low from at most 16 cycles after ``rst_n`` falls
     - low until a window ends
   * - sample port
     - ignored
     - taken from the first cycle after release, so always from the first
       cycle in which ``msg_in_ready`` is high
   * - ``scan_out``
     - low in functional mode
     - low in functional mode

A sample or word offered before release is not taken. Reset clears every
counter, configuration register, run-length state, RSSI and queue, and the
sample counts of the buffers. It clears no RAM: the RSRP entries and
histograms need a clear. A reset leaves their contents as they were, but an
update in flight may be lost. The SSS references must be written again.
