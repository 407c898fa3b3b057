ECO of release 1.2
==================

Release 1.2 adds the align packet to the release 1.1 final database as an
ECO (plan, Release 1.2). The patch synthesizes at high effort to 43 new
registers and, in the fan-in cones of those and of the 145 changed
registers, 1,028 gates. The ECO stages copy these cones into the database,
sweep 565 gates that only the old next state of the changed registers read,
place the new cells among locked start cells, hang the new flops on leaf
buffers of their own trees and in their chains, route, repair and fill.
Every stage takes about a minute, and the whole ECO about five.

Runs X1 to X4 were sign-off runs of the ECO configuration on the way to the
release run, each on a build of the ECO stages as they then stood, with the
source checks and the coverage and mutants left out.

X1: shared gates, open nets, the flag at the south edge
-------------------------------------------------------

The first copy reused 150 gates of the release 1.1 layout wherever a cone
gate had the same cell and inputs as a gate of the release 1.1 synthesized
netlist with the same name in the layout. Sign-off found the 144 ED
positions different from the patched netlist. The release 1.1 repair had
rebuilt cones under kept names, so a name no longer vouched for a function,
and the copy now stops only at registers, ports and memories.

Nets of release 1.1 that gained a pin kept their old wires, and the router
left 101 of them open, because its incremental session routes again only
nets whose pins change within it. The route stage now takes out the wires
of every net of a new cell and of every net that the sweep touched, and
takes one pin of each off and on again inside the session.

The flag ``align_taken`` missed setup by 31.4 ps from ``msg_in_data[31]``.
Its place had been worked out with its ``SE`` pin, still on the ``scan_en``
port net, which drew it to the south edge, 190 um from the port registers.
Places now count data pins only, and a new flop takes ``SE`` from its chain
neighbour. The frozen check could not read the release 1.1 database, whose
schema is newer than its reader's, and starts from the DEF. A frozen run
from the DEF beside X1 failed only on its ``FILLER*`` entry, which matched
no change: the check counts no fill cell, so the table lists none (E5).

X2: open nets again, escaped names
----------------------------------

With whole cones, equivalence, frozen, slack, clocks, DRC, LVS and the gate
simulations passed, and 134 nets were still open, each joined to a new flop
by its shift pin. The wires had been taken out but the global router had not
seen the nets change. Power and IR drop stopped because the new registers'
names were stored without the escaped brackets that the release 1.1
registers carry, so the parasitics named instances that the netlist spelled
otherwise. The edits now name every instance as the layout stores it.

X3 and X4: the port decode
--------------------------

With every changed net laid again, the parasitics were complete (X3) and
equivalence, frozen, slack and power passed: 1,080 cells added, 565
removed, none resized or moved, 2,199 nets rerouted and 142.46 mW of
workload power. The two worst setup paths were new, from ``msg_in_data[31]``
through the align decode to ``align_taken`` (+47.4 ps) and ``port_valid``,
against +78.6 ps for the worst path of release 1.1. Hold was +4.4 ps at the
shift input of ``align_taken``, under release 1.1's +6.8 ps.

The decode of the opcode and the header flag sits between the message port
and two registers, where release 1.1 had one gate before ``port_valid``. The
same registers also take ``msg_in_valid`` through one gate, and that short
branch needs hold padding against the port's minimum input delay of 0. In
the route stage's log the repair took back setup moves that cost hold slack
on ``align_taken``. For X4 the route stage's repair saw the message inputs
80 ps later than the constraints say, so that it aimed the new port paths at
release 1.1's margin, and both repairs could change only nets that a new
cell touches, so no path of release 1.1 moved. Hold repair aimed at 10 ps.

X4 gave +60.8 ps on the same port path, still the worst, and +6.8 ps of
hold, which is release 1.1's own worst path. The aim of 80 ps was not
reached: the repair ended 33.2 ps short of it on global routes, after its
hold step on the same register. No path of release 1.1
changed. A sign-off run of the ECO configuration's source checks on the
patched copy passed: bench, coverage (99.4% of lines) and mutants (96.7% of
all, 90.0% of control), whose three survivors are those of release 1.1
(``mutants.rst``). One mutant fell in the changed code, the align decode
inverted, and the release 1.1 bench caught it.

.. list-table::
   :header-rows: 1

   * - Check
     - X1
     - X2
   * - equivalence
     - 144 registers differ
     - pass
   * - setup at SS, ``func``
     - -31.4 ps, ``align_taken``
     - pass
   * - nets without full parasitics
     - 101
     - 134
   * - frozen
     - start unreadable
     - pass, 10 of 10
   * - power and IR drop
     - not reached
     - parasitics unreadable

.. list-table::
   :header-rows: 1

   * - Check
     - X3
     - X4
   * - setup at SS, ``func``
     - +47.4 ps, ``align_taken``
     - +60.8 ps, ``align_taken``
   * - hold at FF
     - +4.4 ps, shift input of ``align_taken``
     - +6.8 ps, release 1.1 path
   * - cells added, removed, nets rerouted
     - 1,080, 565, 2,199
     - 1,086, 565, 2,208
