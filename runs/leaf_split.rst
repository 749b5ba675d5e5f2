========================
Run record: leaf split
========================

1. Run
======

The top of the run record "branch lift" was taken again from its first
ECO round's database (``eco/final``) to the hand-off, on the branch
``skew`` in its own build folder, with the hop of the run record "hop leaf
flavours" (unchanged). The branch adds, after that record:

- ae31bc5: the clock round judges a leaf that also feeds other leaves on
  every register below it, and goes first with it (section 2).
- 0fa240a: the clock round gives a leaf whose register clock pins see more
  than sign-off's clock slew limit a copy of itself for its far registers
  (section 2).

What ran, all with ``make TOP_ROUTE_THREADS=12`` in the branch's working
tree: the clock round, the touchup round and the finish round
(``build/nxr_ring/finish/eco/final.odb``), then ``make -j 3
TOP_ROUTE_THREADS=12 top-handoff top-picture``; then ``signoff run
signoff/nxr_ring.toml -j 8 --record`` twice from a clone of the branch
(section 5) and the project checks (section 6).

2. Clock round
==============

The clock pins that failed sign-off in the run record "branch lift"
(``row_hop[21]`` to ``row_hop[23]`` of ``u_control_pipe``, 93.5 ps at TT
against 60) already saw 97.8 ps at SS on the first ECO round's extraction,
where the clock round starts: the tree stage had clustered them with the
row 7 gate's other twelve registers, 84 um away. The clock round now ends
its balance by giving such a leaf a copy of itself
(``flow/scripts/top_clock_split.tcl``): on every clock net whose register
clock pins see more than 60 ps at SS (the stricter corner; the design's SS
slews lie about 5% above its TT ones), a copy of the driving buffer, fed
from the buffer's own input, takes the loads beyond half the buffer's
furthest load and stands at their centre.

On the first ECO round's extraction (``clock.log``)::

    eco clock: split: clknet_gate_leaf0_u_control_pipe_g_row_7__u_gate_u_icg (3 pins over, worst 97.8 ps at SS), 3 of 15 loads beyond 41.9 um moved to clkgate_leaf0_u_control_pipe_g_row_7__u_gate_u_icg_split
    eco clock: 1 clock nets over 60 ps at SS, 1 split, 3 loads moved

The balance itself did as in the run record "branch lift" on tap 0 (both
branches lifted onto the tap, 54.6 ps estimated each, 28 leaf buffers taken
out and 6 added). On tap 1 the leaf ``clkbuf_1_0__f``, which drives one
register and six leaves, was judged on all of their registers (ae31bc5) and
took no delay buffer, where the round of that record put one in front of
it. 91 buffers (62 of them for hold) and 1,230 nets to reroute.

Its route, 43 minutes at twelve threads (peak 21.0 GB), ended with two M3
spacing markers between a VSS landing and ``net9455`` at the east edge and
``net9311`` at (5.36, 10.82), the nets that the run record "branch lift"
names at the same places. Its extraction (``clock/eco/route.rpt``,
``route_timing.rpt``, ``route_clock.rpt``): setup -0.0 ps at SS, hold
-3.2 ps at FF (TNS -12.5 ps), 30,660 cells, and the worst register clock
pin slew 57.6 ps at SS, at ``u_tap.tdo`` on the TAP clock; the three
registers on the copy see their clock at 539.6 ps, late at SS.

The registers' arrivals on this extraction, read with the hop netlists and
parasitics as the skew check reads them (5% OCV, SS): the top's registers
from 459.1 ps (early) to 585.6 ps (late), the hops' from 471.6 to 563.7 ps,
126.5 ps over all. The latest registers hang on tap 0's
``clkbuf_leaf_3``, the earliest is ``clkbuf_1_0__f``'s own register on
tap 1. Read along the paths (OpenSTA, late at SS), tap 0's output came at
390.2 ps, 24.6 ps later than on the first ECO round's extraction (365.6),
since its net now drives the two lifted branches; their inputs came at
402.0 and 402.9 ps, 34.9 ps earlier than before (436.8 and 436.9) where
the round had counted 54.6. Tap 0's leaves therefore came 9.7 to 32.6 ps
late.

3. Touchup round
================

``top_eco.tcl`` on the clock round's database (``touchup.log``): both
markers' nets rerouted with keep-outs over their VSS landings, three leaves
moved to their registers, and the flavour pass changed 253 of 346 leaves.
Per tap after it: tap 0 +9.3 to +31.1 ps from the target, tap 1 -4.0 to
+35.4, taps 2 to 7 within -4.7 to +9.6. On tap 1 the pass set
``clkbuf_1_0__f`` to RVT for its one early register (-24.8 ps) together
with the six leaves below it, which then came up to 35.4 ps late: the pass
sets every leaf at once, each on its own registers, so a leaf that also
feeds other leaves moves them too. The round changed 193 masters, touched
34 cells and rerouted 535 nets; its route, 43 minutes at twelve threads
(peak 19.9 GB), ended with no marker::

    Iteration  0     1    2    3   4   5   6  7  8  9  10
    Markers    5594  399  322  27  11  11  3  1  1  5  0

Its extraction (``touchup/eco``): setup +11.7 ps at SS, hold +3.3 ps at FF,
30,692 cells (2.9% SLVT), worst register clock pin slew 57.6 ps at SS (on
the TAP clock). The skew and insertion checks on it
(``TOP_FINAL=build/nxr_ring/touchup/eco/final``, one thread each):

- skew.all 116.8 ps (limit 100): late 587.3 ps at
  ``u_control_pipe.g_gather[0].east_rdata[44]``, one of the six leaves
  below ``clkbuf_1_0__f``; early 470.4 ps at
  ``u_control_pipe.g_row[3].row_access_d[19]``. Trunk leaves 4.8 ps.
- insertion.max 587.3 ps (limit 600).

4. Finish round
===============

``top_eco.tcl`` on the touchup round's database (``finish.log``): no
marker to mend, three leaves moved to their registers again, and 26 leaves
changed flavour (per tap after it: tap 0 +9.5 to +31.1 ps, tap 1 -4.1 to
+35.2, taps 2 to 7 within -4.7 to +9.6); 26 masters changed, 10 cells
touched, 189 nets rerouted. Its route, 46 minutes at twelve threads (peak
19.2 GB)::

    Iteration  0     1    2    3   4  5  6  7  8  9
    Markers    3903  257  210  23  8  8  3  1  1  0

Its extraction (``finish/eco/route.rpt``, ``route_timing.rpt``,
``route_clock.rpt``): no marker, setup +12.0 ps at SS, hold +3.6 ps at FF,
30,702 cells (2.9% SLVT), worst register clock pin slew 57.6 ps at SS (on
the TAP clock). Its database is the hand-off (``finish/eco/final``); the
GDS, the views (``make -j 3 top-handoff``) and the picture followed in
three minutes.

.. image:: ../doc/images/leaf_split_top.png

The picture is made by ``flow/scripts/gds_picture.py`` from this round's
GDS (``make top-picture``).

5. Sign-off
===========

From a clone of the branch at 0fa240a whose build folder is the branch's,
with ``--record`` so that ``runs/signoff.csv`` takes the top's figures.
The hop is the database of the run record "hop leaf flavours", whose
sign-off with ``--record`` (run record "branch lift") passed: SIGNOFF PASS,
28 passed. Its sign-off folder was copied into this build folder from that
run's (the hop's database, GDS and RTL are the same files).

The first run (``signoff run signoff/nxr_ring.toml -j 8 --record``,
61 minutes) started before that copy::

    SIGNOFF FAIL nxr_ring (not signed off): 26 passed; failed: levels; open: lvs; not applicable: frozen, antenna, rebuilt, goals, faults, record

``levels`` failed with "nxr_hop: no run of its own has judged this GDS",
and with no hop run to read, the hops counted with their Liberty power
alone: power 9.29 mW and IR drop 0.81% (5.10 mV), both far below the
top's with its hops. Its other groups passed, clocks among them (clock
slew at TT 42.3 ps). The run was made again with the hop's folder in
place, 61 minutes::

    SIGNOFF OPEN nxr_ring (not signed off): 27 passed; open: lvs; not applicable: frozen, antenna, rebuilt, goals, faults, record

=====================================  ==========================================  ================
Figure (report.json)                   Value                                       Limit
=====================================  ==========================================  ================
Setup slack, func, SS                  +10.8 ps (cluster2 inject into u_hop2)      0 or more
Hold slack, func and shift, FF         +3.6 ps                                     0 or more
Clock slew, TT                         42.3 ps at the control pipe's               60 ps
                                       ``g_gather[0].east_fail[12]``, 0 of 6,141
                                       pins over (branch lift: 93.5)
Static IR drop                         1.32% (8.35 mV, VDD, at u_hop6); VSS 1.25%   1.6%
Power                                  272.57 mW (the hops with their own run's)
Routing, DRC                           pass, no router marker
Wells (lvs)                            2,464 n-wells without a tap at the top      tool row
                                       alone (pending as a tool fault)
Clock latency, skew (sign-off's own)   521.2 ps, 73.6 ps
Placed cells                           30,702
=====================================  ==========================================  ================

The well tool row was tried again on this GDS with signoff 1.6d: 2,464, as
before.

6. Project checks
=================

The scan, BIST, four-state, target, well, insertion and skew checks ran
from the branch's working tree while sign-off ran (``make -k -j 3
check-scan check-bist check-four-state check-targets check-wells``, then
``check-insertion`` and ``check-skew``); the flat runs ran during the
second sign-off run, and their SS and FF runs of the functional mode again
after it, so that they compare with sign-off's report; the clock-buffer IR
ran once sign-off had written its drop.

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
trunk leaves                4.8 ps (hop clock pins, late)                        15 ps
insertion                   587.3 ps, late, at                                   600 ps
                            ``u_control_pipe.g_gather[0].east_rdata[44]``
                            (met; hand-off of "trunk on M6" 560.4)
skew                        117.2 ps (missed; branch lift 120.9, hand-off of     100 ps
                            "trunk on M6" 140.5): late 587.3 ps there, early
                            470.1 ps at ``u_control_pipe.hop_mem_addr[59]``
clock-buffer IR, summed     1.659% at ``clkgate_driver_u_west_out_g_lane_3``     1.6%
                            in hop 6, VDD (missed; branch lift 1.659%); VSS
                            1.554%; the top's own clock cells 0.96%
flat setup, SS              -19.0 ps, cluster inject inputs into u_inject's      0
                            lane 2 of the hops (missed; branch lift -19.0)
flat hold, FF               +3.6 ps (met)                                        0
==========================  ===================================================  ==========

Against sign-off's figures (the second flat pass), flat setup at SS in the
functional mode is 29.8 ps below the top's own (+10.8 ps) and flat hold at
FF equals it (+3.6 ps); the first flat pass, during sign-off, compared with
the route stage's report instead and is not quoted. The latest register,
``east_rdata[44]``, is one of the six below tap 1's ``clkbuf_1_0__f``
(section 3), and the earliest is one of the twelve registers that kept
the row 7 gate's leaf after its split.

7. What is left
===============

The top is handed off: sign-off is OPEN on the well tool row alone, as the
top of the run record "trunk on M6" was, and the project's skew, flat
setup and clock-buffer IR are nearer their limits than there, though still
over them.

- **Skew** 117.2 ps against 100. Two causes remain, both read on this
  run's extractions:

  - Tap 0's leaves came 9.5 to 31.1 ps late after the finish round. The
    clock round counted 54.6 ps for each lifted branch; they gained 34.9 ps,
    since the tap's output came 24.6 ps later with the two branches on its
    net. Its leaves are SLVT, so the flavour pass cannot take them back. A
    second clock round on the first's routed extraction would balance them
    on routed arrivals.
  - Tap 1's six leaves below ``clkbuf_1_0__f`` came up to 35.2 ps late,
    set so by the flavour pass, which sets every leaf at once, each on its
    own registers (section 3). A version of the pass that sets such a leaf
    first, alone, on every register below it was run on this record's
    clock round database without a route: tap 1 then ends -24.8 to +9.6 ps
    from the target. It changes every ECO round's sources, so it is kept
    apart from the hand-off, on the branch ``flavour`` (b946a48), until the
    top is rebuilt from the first ECO round with it.
  - A clock round that moves such a leaf's own registers to a leaf of
    their own ahead of the balance, run on this record's clock round
    database as far as its repair, moved the own registers of 14 leaves and
    then lifted branches that had been such leaves onto their taps with
    estimates of 73 to 199 ps, which counts the lift on the new leaf alone
    and not on the leaves that the branch still drives. It was not kept.

- **Clock-buffer IR** 1.659% summed under hop 6 (VDD): the top's drop
  there is 8.35 mV of the 10.45.
- **Flat setup** -19.0 ps on the cluster inject inputs into u_inject's lane
  2 of the hops, where the top's own timing with the hop's view reads
  +10.8 ps on the same inputs.
- The well tool row (signoff 1.6d).
