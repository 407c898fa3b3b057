Baseline of release 3.0 at 1228.8 MHz
======================================

Run V1 timed the release 3.0 layout of run S25 (commit ``69a4e6a``) by the
1228.8 MHz grade's constraints, before any layout of the grade was made. It
read S25's final database and the wires that S25's sign-off run extracted at
SS and FF, and ``constraints/dme_func.sdc`` and ``constraints/dme_shift.sdc``
with ``CLOCK_PERIOD`` at 813.8 ps, each mode and corner in a session of its
own (``make grade-baseline GRADE=dme-1229`` with ``BASELINE_BUILD`` and
``BASELINE_SIGNOFF`` naming S25's build folder and its sign-off folder,
script ``scripts/grade_baseline.tcl``, commit ``f00c32f``).

A register group or crossing holds the paths between its clocks that neither
start nor end at a port. The port classes hold every path from or to their
ports. An endpoint whose worst path comes from a port counts in its port
class only.

Results
-------

Every group meets setup and hold at both corners, with no failing endpoint
and no negative slack.

.. list-table::
   :header-rows: 1

   * - Group, ``func``
     - Endpoints
     - Setup at SS
     - Setup at FF
     - Hold at FF
     - Hold at SS
   * - ``clk_ref`` registers
     - 41,525
     - +12.5 ps
     - +362.7 ps
     - +2.1 ps
     - +19.6 ps
   * - ``clk_div2`` registers
     - 11,273
     - +75.1 ps
     - +709.1 ps
     - +1.8 ps
     - +19.7 ps
   * - ``clk_div4`` registers
     - 4,575
     - +2,229.4 ps
     - +2,632.7 ps
     - +3.0 ps
     - +20.1 ps
   * - ``clk_ref`` to ``clk_div2``
     - 2,511
     - +242.3 ps
     - +508.2 ps
     - +4.1 ps
     - +35.0 ps
   * - ``clk_ref`` to ``clk_div4``
     - 1,910
     - +250.4 ps
     - +501.5 ps
     - +3.0 ps
     - +34.9 ps
   * - ``clk_div2`` to ``clk_ref``
     - 112
     - +541.3 ps
     - +657.4 ps
     - +17.3 ps
     - +47.1 ps
   * - ``clk_div2`` to ``clk_div4``
     - 119
     - +1,154.8 ps
     - +1,356.9 ps
     - +13.1 ps
     - +36.6 ps
   * - ``clk_div4`` to ``clk_ref``
     - 1,945
     - +48.5 ps
     - +386.0 ps
     - +9.6 ps
     - +31.7 ps
   * - ``clk_div4`` to ``clk_div2``
     - 390
     - +1,203.1 ps
     - +1,389.0 ps
     - +14.4 ps
     - +49.0 ps
   * - sample port
     - 38
     - +226.5 ps
     - +318.1 ps
     - +9.9 ps
     - +46.8 ps
   * - message inputs
     - 75
     - +54.6 ps
     - +199.2 ps
     - +11.9 ps
     - +42.3 ps
   * - message outputs
     - 34
     - +144.6 ps
     - +259.2 ps
     - +46.5 ps
     - +99.6 ps
   * - ED flags
     - 16
     - +183.9 ps
     - +256.4 ps
     - +30.8 ps
     - +63.2 ps
   * - scan inputs
     - 16
     - +65.8 ps
     - +253.2 ps
     - +14.8 ps
     - +41.4 ps
   * - ``rst_n``
     - 2
     - +698.1 ps
     - +749.6 ps
     - untimed
     - untimed

In ``shift`` the ``scan_clk`` registers keep +8,447.5 ps of setup at SS and
+1.8 ps of hold at FF, the scan inputs +17.8 ps and the scan outputs
+41.2 ps of hold at FF. In ``func`` the scan outputs have no timed path,
since ``scan_mode`` at 0 holds their gates. The crossings between
``clk_div2`` and ``clk_div4`` are timed here against the ``clk_div2``
period that the waveforms give; against the crossing report's 813.8 ps they
keep +341.0 ps and more.

Traced paths
------------

The worst ``clk_ref`` path runs from a scheduler sweep's span register into
its late flag through a 20-bit compare, 25 cells in all.

::

   307.7 ^ u_scheduler.gen_carrier[3].u_carrier.u_sweep.span[1]$_DFFE_PP_/CLK (SDFHx2_ASAP7_75t_L)
   389.7 ^ u_scheduler.gen_carrier[3].u_carrier.u_sweep.span[1]$_DFFE_PP_/QN (SDFHx2_ASAP7_75t_L)
   700.8 ^ _155457_/CON (FAx1_ASAP7_75t_L)
  1045.1 ^ u_scheduler.gen_carrier[3].u_carrier.u_sweep.span_late$_DFF_P_/D (SDFHx3_ASAP7_75t_L)
    12.5   slack (MET)

The accumulator update, from an RSRP bank's read data through the 48-bit
add and the forwarding select into the bank's write data, on ``clk_div2``,
keeps +208.1 ps (read data 239.8 ps after the clock pin). The buffer reads,
from a sample-buffer bank into a lane's bank-select word register, keep
+381.8 ps. The message-input path is the port path into
``u_msg_out.out_space`` of release 3.0, and the ``clk_div4`` to ``clk_ref``
crossing ends on the carrier window lengths.

Decision
--------

Nothing misses, and the least setup, +12.5 ps, lies under every margin that
the 3.0 repair aimed at, so the 3.0 layout cannot serve as the grade: its
paths sit at whatever the 3.0 repair left above 80 ps at 904.2 ps, and a
layout made for 813.8 ps needs the repair to aim at margins of its own. No
group needs a change of structure, the accumulator update and the buffer
reads have room, and the divided domains lost far less than the plan's worst
case. The grade therefore keeps the 3.0 flow and repair order, scales the
setup margins, floor and target by the period (72, 81 and 70.7 ps), lets
the setup repairs take SLVT logic cells, times the scan ports in ``func`` in
the flow, and takes the hold error and margin of the 3.0 correlation (plan,
Release 3.1).

Not checked: ``func`` at TT, and the paths of the ``shift`` mode at SS
beyond the group summary.
