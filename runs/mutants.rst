Mutant survivors after run S3
=============================

Sign-off run S3 left four mutants alive. Mutant 9 inverts ``count[1]`` at
the adder of the clock divider, so the divider counts down. After the clear
it reaches count 3 two edges later, and the domains leave reset at the 15th
``clk_ref`` edge that sees ``rst_n`` high instead of the 13th that the
Spritsail-DME plan gives (section Reset). The bench took the release from the rise of
``msg_in_ready`` and timed everything after it from there, so no check
compared the release with ``rst_n``.

The bench now counts the ``clk_ref`` edges that see ``rst_n`` high and fails
every release whose ``msg_in_ready`` does not rise at edge 14, one edge after
the release, as the Spritsail-DME interface gives (section Reset). Every run
starts with a reset, so every run checks it. The four-state reset bench of
``make xcheck`` checks the same edge on the RTL and on the netlist.

The release edge agreed everywhere but in one build. Sign-off's bench, the
four-state runs of the RTL and of the final netlist all release at edge 13.
Only the project's own bench runner, which compiles the kit's Verilog cell
models with Verilator, released at edge 11. The kit's model of
``DFFASRHQNx1_ASAP7_75t_L`` is a table primitive, and Verilator turns it into
a load while the clock is high, evaluated in turn. Both synchronizer stages
and ``hold_0`` then took the rise of ``rst_n`` at one edge. Sign-off builds
the kit cells from Liberty with nonblocking assignments and was not affected.
The bench's file list now names ``tb/models/synchronizer_flop.sv`` ahead of
the kit's models. It follows the cell's Liberty function with nonblocking
assignments, so that build releases at edge 13 as well. The RTL is unchanged.

::

  signoff run signoff/dme.toml --only bench,mutants --out /var/cache/dme-work/h1/signoff -j 4
  PASS  bench        15 of 15 items passed, 224 s
  PASS  mutants      2 of 2 items passed, 744 s
  all: 96.667 % (at least 85), 29 of 30 caught (0 others proved equivalent)
  control: 90 % (at least 70), 18 of 20 caught (1 others proved equivalent)
  SIGNOFF PARTIAL dme (not signed off): 2 passed

  mutant 9, run test=early_window:
  ERROR cycle 25: msg_in_ready rose at clk_ref edge 16 with rst_n high, so the release was edge 15, not 13

.. list-table::
   :header-rows: 1

   * - Mutants caught
     - S3
     - This run
   * - all
     - 28 of 30
     - 29 of 30
   * - control
     - 18 of 20
     - 18 of 20
   * - survivors
     - 9, 14, 92, 97
     - 14, 92, 97

Proofs for the survivors
------------------------

The three survivors change no output from reset on. Each argument compares
the mutant with the RTL cycle by cycle from the same reset.

Mutant 14 holds ``running_active[5]`` (carrier 2, slot 1) at 1 where it
enables the slot's stream read, in the stream cycles outside the tail. It
differs only where carrier 2 has no slot 1 lane in the running round, and
then adds a read of bank ``{2, round_cycle[0] ^ 1}``. In the same cycle the
slot 0 stream of carrier 2 reads the other bank of the carrier, and other
carriers read their own banks, so the read moves no other request. A lane
takes a bank's data into its word register exactly one cycle after its own
read of that bank, and only a lane of carrier 2 in slot 1 would take this
bank in these cycles. ``running_active`` is loaded at round end from the
same assignment as the lanes' running valid, carrier and slot, so such a
lane exists exactly where the mutant changes nothing. The word of a lane
without a valid read reaches no chain, and the buffer's read data has no
other reader.

Mutant 92 resets ``window_live`` of carrier 2 to 1 instead of 0. The two
designs agree again at the first ``run`` fall or window opening of the
carrier, which load the same value in both. Before that, ``window_live`` is
read only with a PSS result of carrier 2 (``stage_valid``) or with
``found``, which only such a result sets. A PSS job of carrier 2 is issued
only while ``search`` is high, ``search`` is set only by a window opening,
and reset clears every job and result register on the way (staging, lanes,
results, hand-off). So no PSS result of carrier 2 arrives before the first
window opening.

Mutant 97 lets the allocator write ``job_kind`` in a round-start cycle that
also writes a lane, where the RTL holds it. The lanes read ``job_kind`` only
at the end of round cycle 0, which is the allocator's round-start cycle, at
the same edge as that write, so they take the old value. ``job_valid`` is cleared at that edge in both designs,
and it is set again only together with a new ``job_kind``, so the kind of
every valid job is the same in both. A lane's kind reaches the hand-off only
while its result is valid, and the hand-off takes every result, one each
two cycles from about round cycle 18, long before the next round end loads
the following kind.

Checks seen to fail
-------------------

* A scratch copy of the bench with ``RELEASE_EDGE`` set to 14, built as
  sign-off builds it, fails ``test=workload`` with ``ERROR cycle 23:
  msg_in_ready rose at clk_ref edge 14 with rst_n high, so the release was
  edge 13, not 14`` and ``BENCH FAIL``.
* The bench built with the kit's Verilog models and without the new model
  finds the release at edge 11 in each reset of ``test=reset`` and ends in
  ``BENCH FAIL``.
* A scratch copy of the four-state reset bench with ``RELEASE_EDGE`` set to
  12 prints ``release edge: FAIL`` on the final netlist and exits 1.
  ``make xcheck-bad`` still rejects its broken netlist, which now fails the
  release edge too.

What was run
------------

* ``make xcheck`` and ``make xcheck-bad``, with ``BUILD`` in a work folder
  and ``CHECK_NETLIST`` set to the final netlist, pass. The RTL and the
  netlist both print ``msg_in_ready rose at clk_ref edge 14, so the release
  was edge 13, expected 13``.
* The bench runner's commands, with its build folder moved to a work folder,
  pass all eleven runs in Verilator with the kit's models (5.2 s together)
  and in the four-state simulator. A four-state run of ``test=reset`` with
  the kit's table primitive in place of the new model also releases at
  edge 13.

Coverage was not run again. The bench cannot see the three clocks, so it
checks the edge count and not that the clocks rise together at the release.
The RTL sets that by holding the release for count 3 of the divider.

Release 2.1 patched sources
---------------------------

The ``dme-eco`` run of S21 drew its mutants from the patched sources of
release 2.1. It caught 29 of 30 over all modules and 18 of 20 in control
logic, one of them proved equivalent, and the survivors are 14, 92 and 97
above, whose proofs stand unchanged. The draw put one mutant in the report
unit, on the push register's reset, which was caught, and none in the
sequence register or the header's bit 23, so the mutant check says nothing
about the new logic. The sequence bench's rejection of the release 2.0 RTL
and netlist is what shows that the benches see the bit.

Release 3.0 rolled-in sources
-----------------------------

Run C1 drew the mutants from the rolled-in sources, which equal the 2.1
patched copy, with the sequence bench as the fourth bench. It caught 29 of
30 over all modules and 18 of 20 in control logic, and the survivors are
again 14, 92 and 97. The one mutant in the report unit is the push
register's reset, caught, and no mutant was drawn in the sequence register
or the header's bit 23. S25 drew the same set on the release commit.

Release 3.3 allocator
---------------------

The source run of the release 3.3 commit, with the lanes bench as the
fifth bench, caught 29 of 30 over all modules (96.7%) and 18 of 20 in
control logic (90.0%), and the survivors are again 14, 92 and 97. Their
proofs above do not rest on which lanes the allocator fills, so the mended
room check leaves them standing. No mutant was drawn in the room check, so the mutant check says
nothing about it. The lanes bench's failure on the 3.2 room check
(``make lanes-faulty-bad``) and the allocator bench's failures at
``LANE_COUNT`` 6 and 7 (``make lanes-check-bad``) are what show that the
benches see it.
