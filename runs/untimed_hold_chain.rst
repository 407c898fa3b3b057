Untimed hold chain of release 1.1
=================================

The reset synchronizer ``u_clock_reset.u_reset_sync`` clears its two flops
through one OR gate, ``clear_n = reset_n | scan_mode``, so that ``scan_mode``
keeps the clear off while the chains shift (*Spritsail-DME plan*, Reset and
Scan). In the release 1.1 layout of run S8, which S9 rebuilt byte for byte,
that gate is ``_117769_``, and two hold buffers, ``hold11912`` (BUFx2) and
``hold12926`` (BUFx4), drive its ``scan_mode`` input ``B``. The hold-buffer
report of S8 finds no hold check through that pin in any of its four sessions
and counts the chain as its one untimed sink.

Both sign-off modes hold ``scan_mode`` by case analysis. In ``func`` it is 0,
so the gate passes ``rst_n`` alone, whose hold checks the constraints cut
with their false path from ``rst_n``. In ``shift`` it is 1, so ``B`` and the
gate's output are a constant 1 and the synchronizer's set and reset pins
carry no check. No timing path runs through ``B`` in either mode, at either
corner. The sign-off timing facts of S8 agree, with no removal check on
either pin in either mode or corner, and in ``func`` only the recovery checks
from ``rst_n`` through pin ``A``, the worse at +786.6 ps at SS.

The layout constraints leave ``scan_mode`` free, so that one placement and
tree are repaired for both modes, with a minimum input delay of 0 at the mean
register arrival of ``scan_clk``. Under them the layout's timer sees a removal
check from ``scan_mode`` through ``B`` to ``u_stage_0/SETN`` on ``scan_clk``.
That check stands for a change of ``scan_mode`` at a clock edge, while the
block holds ``scan_mode`` constant in each mode and leaves it untimed
(*Spritsail-DME integration notes*, Port budgets). The route stage's hold
repair, which works to a 5 ps margin on global-route estimates at both
corners, put the chain on it in S8. S5 of release 1.0 had the same check
with more slack and no chain.

The fix is to cut the hold checks from ``scan_mode`` in the layout
constraints, beside the one for ``rst_n``. Sign-off loses no check, since
both its modes hold ``scan_mode`` constant, and the next layout would have no
chain there. It was not applied. Until then the two buffers do no harm, as
they only slow a pin that is static in both modes.

The mode facts come from the project's own timing sessions of the router on
the S8 final database with its SPEF, at FF with the fast libraries, one each
under the ``func``, ``shift`` and layout constraints. The route-stage figures
come from a repeat of that stage on the tree-stage databases of S5 and S8
with the flow's own scripts and settings, which inserted as many hold buffers
as each run's route log, and on S8 the same chain. The hold-buffer report of
S8, then the repeat for S8 and for S5::

  S8  hold buffers func FF: 2707 buffers, 1881 chains, 1907 sinks (1 untimed), 27967 scan links, 0 memory-launched endpoints
  S8  sink  _117769_/B  OR2:B  79.49  68.98  hold11912,hold12926  -  -  untimed

  removal global route fast: slack 6.86 ps to u_clock_reset.u_reset_sync.u_stage_0/SETN
  removal after hold repair fast: slack 29.49 ps to u_clock_reset.u_reset_sync.u_stage_0/SETN
  driver of _117769_/B after hold repair: hold12926/Y

  removal global route fast: slack 23.18 ps to u_clock_reset.u_reset_sync.u_stage_0/SETN
  driver of _115891_/B after hold repair: load_slew8261/Y

=================================================  =========  ===========
Removal check ``scan_mode`` to ``u_stage_0/SETN``  S5 (1.0)   S8 (1.1)
=================================================  =========  ===========
FF, route stage before its hold repair (ps)        +23.2      +6.9
SS, same point (ps)                                +64.0      +34.5
FF, after the repair (ps)                          unchanged  +29.5
hold buffers on the gate's ``scan_mode`` input     0          2
FF, final layout with its SPEF (ps)                +16.5      +34.1
FF, final layout without the chain (ps)            no chain   about +11.6
untimed sinks in the hold-buffer report            0          1
=================================================  =========  ===========

The slack without the chain is the routed one less the 22.5 ps that removing
the two buffers takes from the check on placement estimates in S8, +37.4 ps
with them and +14.9 ps without. Why the repair buffered a check that its
stage estimated above its 5 ps margin was not traced. The fix was not tried,
and no layout or sign-off was run without the chain. The current build folder
holds the layout of T4, not S8, and its report names the same untimed pin
behind two other buffers, ``hold12488`` and ``hold16193``.
