==========================
Run record: branch lift
==========================

1. Run
======

The top's rebuild of the run record "hop leaf flavours", on the hop of that
record, was taken on from its clock round to the hand-off, on the branch
``next`` in its own build folder. The hop is unchanged. The branch adds,
after that record:

- f579ef6: the clock round lifts a late branch of a tap's register tree
  onto the tap's own net (section 2).
- 37286c2: the ECO rounds after the clock round are the touchup and finish
  rounds of the run record "trunk on M6"; f579ef6 had taken the touchup
  round out, and section 4 says why it came back.

What ran, all with ``make TOP_ROUTE_THREADS=12 top-handoff`` in the
branch's working tree:

1. The clock round's route on the ``clock/eco/repaired.odb`` that the last
   session's clock round (328a6eb) had written, and the start of a touchup
   round on it, which was stopped (section 2).
2. The clock round again on the first ECO round's database, with the lift
   (f579ef6): repair 4 minutes, route 47 minutes (section 3).
3. A round of ``top_eco.tcl`` on the clock round's database, 54 minutes,
   run as the finish round of f579ef6 and then moved to the touchup
   round's folder (section 4).
4. The finish round on it, the GDS, the views and the picture (section 5).
5. ``signoff run signoff/nxr_hop.toml -j 3 --record`` and ``signoff run
   signoff/nxr_ring.toml -j 8 --record`` from a clone of the branch
   (section 6), and ``make checks`` (section 7).

2. Tap 0's register tree
========================

The clock round of 328a6eb, routed (``clock/eco/route.rpt``,
``route_timing.rpt``, ``route_clock.rpt``): no router marker, setup -0.9 ps
at SS, hold -21.3 ps at FF (TNS -189.0 ps), and the top's ring registers
from 460.4 to 612.1 ps at SS, late. Tap 0's 61 buffer leaves came 562 to
612 ps (target 552.6), and the touchup round's flavour pass could take them
only to +4.6 to +48.4 ps: they were SLVT already.

The paths from the tap were read on that extraction (OpenSTA, late at SS):

- Tap 0 sits at x = 79 um in the south band, and its output came at
  393.7 ps. Its register tree started at ``clkbuf_regs_0_`` at (38, 64 um),
  and its two branch buffers ``clkbuf_1_0__f`` at (38, 35 um) and
  ``clkbuf_1_1__f`` at (22, 50 um) came at 462 ps. The first fed twelve
  leaves in the south band, at x = 54 to 117 um beside the tap, the second
  the west turnaround's leaves.
- The twelve south-band leaves came 25 to 43 ps late, and four of them had
  no balance buffer of their own that the clock round could take out.

So the tree stage, which builds a tap's register tree from the middle of
all its registers, fed leaves beside the tap the long way round, some
70 ps from the tap's output to the branch's input. The clock round now
moves a branch buffer onto the tap's own net (f579ef6) when its leaves are
late by more than a delay buffer on average and the tap's net would reach
it more than a delay buffer earlier; a clock gate between them rules the
move out. The gain is estimated as the branch's arrival less the tap's
output and the slowest wire of the tap's net; buffers left driving nothing
are taken out. The touchup round on that database was stopped as its route
began.

3. Clock round with the lift
============================

On the first ECO round's extraction (``clock.log``), the round lifted
tap 0's two branches onto the tap's net (54.6 ps estimated for each), took
the two buffers above them out, and then took out 28 of tap 0's leaf
buffers and added 6; taps 1 to 7 were balanced as in the run record "hop
leaf flavours" (one delay buffer taken from taps 1, 2, 3, 4 and 7), with
89 buffers and 1,236 nets to reroute. Its repair ended at setup +24.9 ps
and hold +3.6 ps at FF with its new cells unextracted.

Its routed extraction (``clock/eco``): one M3 spacing marker between
``net9311`` and a VSS landing at (5.36, 10.82), setup -0.4 ps at SS, hold
-3.3 ps at FF (TNS -12.6 ps), 30,658 cells. The branches' inputs came at
402 to 403 ps (462 before: 60 ps gained). The leaves' registers, late at
SS:

=====  ======  ===============  ======  ======
Tap    Leaves  Range            Median  Target
=====  ======  ===============  ======  ======
0      61      561.9 to 584.9   577.9   552.1
1      56      535.4 to 587.2   538.5   551.3
2      46      531.6 to 553.5   538.7   550.0
3      41      535.6 to 547.1   543.5   550.4
4      23      531.8 to 554.4   534.0   549.1
5      36      549.3 to 556.8   552.9   548.0
6      18      538.8 to 548.6   546.4   547.0
7      64      529.3 to 564.3   537.5   547.5
=====  ======  ===============  ======  ======

All in ps, each leaf's mean. Tap 0 ended 26 ps late on its median, where
the round had aimed at its target: it had counted the lift's 54.6 ps on
every leaf and so took out 28 leaf buffers where the earlier version took
out 79. Tap 1's six latest leaves (582.5 to 587.2 ps) hang on
``clkbuf_1_0__f_trunk_tap_1_clk_regs``, which drives one register itself:
the round counted it a leaf, balanced it on that one register and put a
delay buffer in front of it, and so in front of the six leaves below it.

4. Touchup round
================

``top_eco.tcl`` on the clock round's database (``touchup.log``): the
marker's net was rerouted with a keep-out over the VSS landing, and the
flavour pass changed 254 of 345 leaves (per tap after it: tap 0 +9.3 to
+31.2 ps, tap 1 -4.0 to +36.2, taps 2 to 7 within -4.7 to +9.5). The
round changed 194 masters, touched 35 cells and rerouted 560 nets.

Its routed extraction (``touchup/eco``): setup +11.9 ps at SS, hold
+3.9 ps at FF, 30,691 cells (2.9% SLVT), and two M3 spacing markers between
``net9455`` and a VSS landing at the east edge, at (730.91, 115.04) and
(730.58, 117.20); the first ECO round had left a marker on the same net
there. This round ran first as the finish round of f579ef6, which had taken
the touchup round out; with the two markers, the touchup round came back
(37286c2), and the round's folder, logs and stamps were moved to the
touchup round's names. Its sources are the same files, so its stamps are
the same.

The skew and insertion checks on this round's database
(``TOP_FINAL=build/nxr_ring/touchup/eco/final``, one thread each):

- skew.all 120.5 ps (limit 100): late 588.1 ps at
  ``u_control_pipe.g_gather[0].east_rdata[44]``, below tap 1's
  ``clkbuf_1_0__f``; early 467.7 ps at ``u_control_pipe.hop_mem_addr[59]``.
  Trunk leaves 5.1 ps.
- insertion.max 588.1 ps (limit 600).

5. Finish round
===============

``top_eco.tcl`` on the touchup round's database (``finish.log``): two
M3 keep-outs over the VSS landings at the two markers, ``net9455``
rerouted, 27 leaves changed flavour, 27 masters changed, 7 cells touched,
127 nets rerouted. Its route, 44 minutes at twelve threads (peak
18.8 GB)::

    Iteration  0     1    2    3   4  5  6  7
    Markers    3735  234  186  14  8  8  2  0

Its extraction (``finish/eco/route_timing.rpt``, ``route_clock.rpt``):
setup +11.8 ps at SS, hold +3.6 ps at FF, no marker, 30,698 cells (2.9%
SLVT), the top's ring registers from 467.3 ps (early) to 588.2 ps (late)
at SS. Its database is the hand-off (``finish/eco/final``).

.. image:: ../doc/images/branch_lift_top.png

The picture is made by ``flow/scripts/gds_picture.py`` from this round's
GDS (``make top-picture``).

6. Sign-off
===========

From a clone of the branch at 37286c2 whose build folder is the branch's,
with ``--record`` so that ``runs/signoff.csv`` takes this hop's and top's
figures on the branch (the hand-off's rows on ``main`` are unchanged).

``signoff run signoff/nxr_hop.toml -j 3 --record`` on the hop of the run
record "hop leaf flavours" (the same database as there)::

    SIGNOFF PASS nxr_hop: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Its figures are those of that record: setup +42.5 ps, hold +11.2 ps, cell
area 4,417.3 um2, power 32.91 mW.

``signoff run signoff/nxr_ring.toml -j 8 --record`` on the finish round's
database (62 minutes)::

    SIGNOFF FAIL nxr_ring (not signed off): 26 passed; failed: clocks; open: lvs; not applicable: frozen, antenna, rebuilt, goals, faults, record

=====================================  ==========================================  ================
Figure (report.json)                   Value                                       Limit
=====================================  ==========================================  ================
Setup slack, func, SS                  +10.9 ps                                    0 or more
Hold slack, func and shift, FF         +3.6 ps                                     0 or more
Clock slew, TT                         93.5 ps at ``u_control_pipe.row_hop[21]``,  60 ps
                                       3 of 6,141 pins over (failed)
Static IR drop                         1.32% (8.35 mV, VDD, at u_hop6)             1.6%
Routing, DRC                           pass
Wells (lvs)                            2,464 n-wells without a tap at the top      tool row
                                       alone (pending as a tool fault)
Clock latency, skew (sign-off's own)   521.1 ps, 73.5 ps
Placed cells                           30,698
=====================================  ==========================================  ================

The three pins over are ``row_hop[21]`` to ``row_hop[23]`` of
``u_control_pipe``, at x = 560 um. Their leaf,
``clkgate_leaf0_u_control_pipe_g_row_7__u_gate_u_icg`` at x = 644 um,
drives twelve registers at x = 655 to 673 um and these three 84 um to the
west; on the finish round's extraction at SS their slew is 98.2 ps, the
twelve's 34 to 43 ps. The clock round of 328a6eb had left the same pins at
98.1 ps (``clock/eco/route.rpt`` of that round), so the placement of this
rebuild put them there, not the lift. No ECO round repairs a clock pin's
slew yet.

7. Project checks
=================

``make checks`` on the finish round's database, in three parts: the flat
runs, insertion and skew while sign-off ran, the other checks beside them,
and the clock-buffer IR and the flat runs again once sign-off had written
its folder (the flat runs' comparison takes sign-off's report when it is
there and the route stage's ``route_timing.rpt`` otherwise). The results
of both flat passes are the same; against sign-off's figures, flat setup
at SS in the functional mode is 29.9 ps below the top's own (+10.9 ps) and
flat hold at FF equals it (+3.6 ps).

==========================  ===================================================  ==========
Check                       Result                                               Limit
==========================  ===================================================  ==========
scan shift                  22 passed, 0 failed
BIST on netlists            95 passed, 0 failed
four-state                  31 passed, 0 failed
wells, read flat            all 5,786 n-wells reach a tap
utilization, hop            45.72%                                               46%
channels, bands             10.80 um, 10.26 um                                   12 um
SLVT share                  11.05% (hop), 2.94% (top)                            25%
trunk leaves                5.1 ps (hop clock pins, late)                        15 ps
insertion                   588.2 ps, late, at                                   600 ps
                            ``u_control_pipe.g_gather[0].east_rdata[44]``
                            (met; hand-off 560.4)
skew                        120.9 ps (missed; hand-off 140.5): late 588.2 ps     100 ps
                            there, early 467.3 ps at
                            ``u_control_pipe.hop_mem_addr[59]``
clock-buffer IR, summed     1.659% at ``clkgate_driver_u_west_out_g_lane_3``     1.6%
                            in hop 6, VDD (missed; hand-off 1.632%); VSS
                            1.554%; the top's own clock cells 0.96%
flat setup, SS              -19.0 ps, cluster inject inputs into u_inject's      0
                            lane 2 of the hops (missed; hand-off -28.1)
flat hold, FF               +3.6 ps (met; hand-off +4.1)                         0
==========================  ===================================================  ==========

The latest register, ``east_rdata[44]``, is one of the six below tap 1's
``clkbuf_1_0__f`` (section 3), and the earliest is one of the twelve
registers of the leaf whose three far pins fail the clock slew (section 6).

8. What is left
===============

The branch's top is not handed off: its sign-off fails the clock slew at
TT on three pins, where the hand-off's top (run record "trunk on M6") ends
OPEN on the well tool row alone. The hand-off and its rows in
``runs/signoff.csv`` on ``main`` stay those of that record.

- **Clock pin slew.** The three far registers of
  ``clkgate_leaf0_u_control_pipe_g_row_7__u_gate_u_icg`` need a leaf of
  their own; an ECO round that splits a clock net whose far pins are over
  the limit is not written yet.
- **Skew** 120.9 ps against 100. Tap 0's leaves are still 9 to 31 ps late
  and tap 1's six leaves below ``clkbuf_1_0__f`` 31 to 36 ps. A version of
  the clock round that judges a leaf with leaves below it on every register
  below it, and counts what it gains or loses on those leaves, was run on
  the clock round's database as far as its repair, without a route: it
  lifts tap 1's ``clkbuf_1_0__f`` onto the tap (92.0 ps estimated) and puts
  two buffers in front of it, and takes 69 balance buffers from tap 0's
  leaves. It is committed on the branch after this record; a second clock
  round after the first is the way to run it.
- **Clock-buffer IR** summed over both levels 1.659% under hop 6 (VDD;
  hand-off 1.632%): the top's drop under hop 6 is 8.35 mV of the 10.45.
- **Flat setup** -19.0 ps on the cluster inject inputs into u_inject's lane 2
  (hand-off -28.1 ps).
- The well tool row, tried again with signoff 1.6d on this GDS: 2,464, as
  on the hand-off's.
