==================================
Run record: trunk on M6
==================================

1. Run
======

The top of the run record "trunk rebuild" was routed again from its
global-route database (``groute.odb``, unchanged), in a copy of that build
folder: ``make top-eco`` (route, the ECO round, the clock round and a third
ECO round, twelve threads each), then, after a sign-off run on it, a fourth
ECO round, the hand-off, sign-off and ``make checks``. The hop is that of the run record "hop tree rebuild",
unchanged.

2. Why the trunk was on M4
==========================

The grid's supply stacks from the M2 rails to the M7 straps were read in
``groute.odb`` (``getSWires`` of VDD and VSS between x = 95 and 110 um in
the south band): under every M7 strap (0.544 um wide, a VDD and a VSS strap
every 6.2 um) each rail has a stack with a landing on M3, M4, M5 and M6, and
the M6 landings are 0.522 x 0.054 um, one every 0.27 um (VDD at 7.803,
8.343, ... um and VSS at 8.073, 8.613, ... um). Between two landings there
is 216 nm of M6. The trunk rule of the tree stage asks for 0.16 um on M6
with 72 nm of spacing on either side, 304 nm, so no trunk wire of that
width can cross a strap on M6, and global route put every trunk net on M4
(the trunk's guides in ``groute.odb``: M1 to M5 only, the runs on M4). The
platform's wire values give M4 20.3 ohm/um and M6 11.9 ohm/um at their
minimum widths.

Changes:

- ``top_route.tcl`` sets the trunk rule's M6 width to the layer's minimum
  (32 nm), which passes between the landings with the 72 nm spacing kept,
  and keeps 0.16 um on M7, whose wires run beside the straps.
- ``trunk_guides.tcl`` (new) moves the guides of each trunk net (the nets
  driven by ``trunk_*`` buffers, the taps' nets included, the tree stage's
  delay chains left out) up before detailed route: each run of two gcells or
  more goes to M6 if it is horizontal and to M7 if vertical, one gcell wider
  on either side, and each gcell of a pin or a change of layer gets guides
  up to M7. 28 nets were moved. ``top_eco_route.tcl`` does the same for a
  trunk net that an ECO round reroutes (none was, in this run).
- ``top_eco.tcl`` puts a keep-out (a routing obstruction) 50 nm larger on
  every side over a supply's via landing that a router marker names, for
  its round's route only.

3. Route
========

Detailed route, 58 minutes at twelve threads (peak 37.7 GB)::

    Iteration  0      1     2     3    4   5   6   7   8  9  10  11  12  13  14  15  16
    Markers    14418  4278  3454  254  55  35  33  33  7  5  5   4   3   3   2   2   1

The 28 trunk nets were read wire by wire (``report_wire_length
-detailed_route -verbose``): 2,150 um on M6 in all (23 to 130 um a net),
195 um on M7 (up to 62 um, tap 0's run north to the west turnaround's
gates), 79 um on M5 and 39 um on M4 (at most 10.6 um a net). The route stage's extraction (``route_timing.rpt``,
``route_clock.rpt``): setup at SS +3.7 ps, hold at FF -1.3 ps (was -51.6 ps
in the run record "trunk rebuild"), the top's ring registers from 421.8 ps
(early) to 576.2 ps (late) at SS (were 436.0 and 672.0 ps), and the hops'
clock pins about 312 ps late at SS (``eco.log``: hops 0 to 3 312.4 ps, hops
4 to 7 314.1 ps; were 402.7 and 399.5 ps). The marker left is an M3
spacing between VSS and ``net9385`` at (141.88, 5.96) um.

4. ECO round
============

``top_eco.tcl`` and ``top_eco_route.tcl`` on the route stage's database
(route 39 minutes, peak 28.1 GB): one M3 keep-out over the VSS landing at
the marker, 11 leaf clock buffers moved to their registers, 171 slew
buffers, 164 Vt swaps for setup, 14 hold buffers, 2,672 nets rerouted::

    Iteration  0     1    2    3   4   5   6   7  8
    Markers    8378  785  564  55  28  20  20  2  0

Its extraction: setup at SS +4.9 ps, hold at FF -13.0 ps (TNS -79.6 ps),
no marker.

5. Clock round
==============

``top_eco_clock.tcl`` and ``top_eco_route.tcl`` on the ECO round's database
(route 36 minutes). The leaves against their targets on the ECO round's
extraction, and what the round did (``clock/eco/repair.rpt``)::

    tap 0, target 505.1 ps, 118 leaves 18.0 to 69.9 ps from it, median 43.4; 0 tap buffers, 0 leaf buffers added, 87 removed
    tap 1, target 505.4 ps,  56 leaves -1.6 to 14.2 ps from it, median 5.8; 0 tap buffers, 0 leaf buffers added, 0 removed
    tap 2, target 505.7 ps,  51 leaves -4.3 to 17.1 ps from it, median 1.4; 0 tap buffers, 0 leaf buffers added, 5 removed
    tap 3, target 505.7 ps,  41 leaves 5.8 to 17.9 ps from it, median 12.9; 0 tap buffers, 0 leaf buffers added, 0 removed
    tap 4, target 509.5 ps,  28 leaves 17.4 to 26.5 ps from it, median 19.9; 0 tap buffers, 0 leaf buffers added, 8 removed
    tap 5, target 509.6 ps,  31 leaves 17.7 to 24.6 ps from it, median 20.0; 0 tap buffers, 0 leaf buffers added, 31 removed
    tap 6, target 505.2 ps,  18 leaves -2.8 to 16.5 ps from it, median -0.5; 0 tap buffers, 0 leaf buffers added, 0 removed
    tap 7, target 505.5 ps,  64 leaves -47.9 to 18.5 ps from it, median 2.6; 0 tap buffers, 4 leaf buffers added, 1 removed

The targets are 87 ps earlier than in the run record "trunk rebuild", by
the faster trunk. The round then repaired setup (1 Vt swap) and hold
(150 hold buffers), and rerouted 1,690 nets::

    Iteration  0     1    2    3   4   5   6   7  8
    Markers    4007  438  316  56  25  14  14  1  0

Its extraction: setup at SS +4.5 ps, hold at FF +3.2 ps, no marker.

6. Third ECO round
==================

``top_eco.tcl`` and ``top_eco_route.tcl`` again, on the clock round's
database, with ``touchup/`` as their build folder: 5 leaf clock buffers
moved, 19 slew buffers, 1 Vt swap for setup, 1 hold buffer, 348 nets
rerouted. Its first route attempt stopped in its second iteration with
DRT-1231 (the SE pin of
``u_west_turnaround.g_stage[1].g_lane[5].lane_data[59]`` had no access
point); the second, with the wires of that cell's and its neighbours' nets
destroyed as well, routed in 30 minutes (peak 19.2 GB)::

    Iteration  0     1    2    3   4  5  6  7
    Markers    2307  220  179  22  4  3  3  0

Its extraction (``touchup/eco/route_timing.rpt``, ``route_clock.rpt``):
setup at SS +11.6 ps, hold at FF +4.1 ps, no marker, the top's ring
registers from 420.5 ps (early) to 561.2 ps (late) at SS.

7. Fourth ECO round
===================

A sign-off run on the third round's database (``signoff run
signoff/nxr_ring.toml -j 11``, 40 minutes) was started from a second
working tree of the repository, where the lock had nothing to compare
(N/A); its figures were not kept in ``runs/signoff.csv``. It ended::

    SIGNOFF FAIL nxr_ring (not signed off): 23 passed; failed: routing, slack, electrical; open: lvs

Routing and slack failed only on their pending rows, since nothing failed
under them any more (the M3 marker and the hold misses of the run record
"trunk rebuild"). Electrical failed on slew at SS: 0.344 ns at the SI pin
of ``u_west_turnaround.g_stage[1].g_lane[1].lane_data[0]`` and 0.335 ns at
``_09896_/A`` and at the driver's QN, all on the scan net ``_01323_``,
driven by an SDFHx1 and lengthened by the third round's reroute; the third
round's own extraction shows the same three pins. Its other figures: setup
at SS +11.6 ps, hold at FF +4.1 ps, clock slew at TT 58.6 ps, IR 1.30%
(8.19 mV), no router marker, no judged DRC marker, and sign-off's own ring
clock latency 481.7 ps and skew 87.3 ps.

``top_eco.tcl`` then ran a fourth time, on the third round's database, with
``finish/`` as its build folder (``make top-eco``; ``TOP_FINAL`` and the
sign-off configuration now read ``finish/eco/final``): 2 slew buffers on 2
nets, 1 cell resized, 62 nets rerouted.

Its route, 29 minutes at twelve threads (peak 19.8 GB)::

    Iteration  0    1   2   3  4  5
    Markers    627  93  84  5  5  0

Its extraction (``finish/eco/route_timing.rpt``, ``route_clock.rpt``):
setup at SS +12.0 ps, hold at FF +4.1 ps, no marker, the top's ring
registers from 419.9 ps (early) to 560.4 ps (late) at SS. Its database is
the hand-off (``finish/eco/final``).

.. image:: ../doc/images/layout.png

8. Sign-off
===========

``signoff run signoff/nxr_ring.toml -j 13 --record`` on the fourth round's
database, from the repository's own working tree (37 minutes)::

    SIGNOFF OPEN nxr_ring (not signed off): 27 passed; open: lvs; not applicable: frozen, antenna, rebuilt, goals, faults, record

An earlier start of the same run was stopped after 17 minutes: the pending
list of that tree still held the rows that section 7 found stale.

=====================================  ==========================================  ================
Figure (report.json)                   Value                                       Limit
=====================================  ==========================================  ================
Setup slack, func, SS                  +11.9 ps                                    0 or more
Hold slack, func and shift, FF         +4.1 ps                                     0 or more
Clock slew, TT                         58.6 ps                                     60 ps
Slew, SS                               no pin over                                 0.32 ns
Static IR drop                         1.30% (8.19 mV)                             1.6%
Routing                                0 markers                                   0
DRC                                    0 judged markers (315 of 1,575 windows)     0
Wells (lvs)                            2,464 n-wells without a tap at the top      tool row
                                       alone (pending as a tool fault)
Clock latency, skew (sign-off's own)   480.9 ps, 88.6 ps
Placed cells                           33,398
=====================================  ==========================================  ================

9. Project checks
=================

``make checks`` on the fourth round's database (the clock-buffer IR on the
sign-off run's folder):

==========================  ===================================================  ==========
Check                       Result                                               Limit
==========================  ===================================================  ==========
scan shift                  22 passed, 0 failed
BIST on netlists            95 passed, 0 failed
four-state                  31 passed, 0 failed
wells, read flat            all 5,786 n-wells reach a tap
utilization, hop            45.03%                                               46%
channels, bands             10.80 um, 10.26 um                                   12 um
SLVT share                  11.55% (hop), 3.52% (top)                            25%
trunk leaves                4.5 ps (hop clock pins, late)                        15 ps
insertion                   560.4 ps, late, at the west turnaround (met; was     600 ps
                            656.0); the hops' registers 429.2 to 556.9 ps
skew                        140.5 ps (missed; was 155.5): late 560.4 ps in       100 ps
                            the west turnaround, early 419.9 ps at
                            ``u_west_turnaround.valid_d[9]``
clock-buffer IR, summed     1.632% at ``clkgate_leaf2_u_west_in_g_lane_2``
                            in hop 6, VDD (missed; was 1.633%); VSS 1.566%;
                            the top's own clock cells 1.22%                                         1.6%
flat setup, SS              -28.1 ps, cluster inject inputs into the hops        0
                            (missed; was -36.2)
flat hold, FF               +4.1 ps (met; was -6.9)                              0
==========================  ===================================================  ==========

10. Open
========

- **Skew** across partitions and turnarounds is still missed (140.5 ps, was 155.5). The
  check takes the late arrival with 5% late derate against the early one
  with 5% early derate, and each hop's own registers already span about
  124 ps so (hop 0: 430.0 to 553.0 ps); the hop tree's spread (43.2 ps at
  SS, run record "hop tree rebuild") is over its 25 ps budget. Sign-off's
  own clock skew figure, measured otherwise, is 88.6 ps.
- **Flat setup at SS** on the cluster inject inputs is -28.1 ps (was -36.2): the SDC's
  reference register for those inputs is the top register nearest the mean
  arrival, while in flat timing each hop's registers spread as above.
- **Clock-buffer IR** summed over both levels is 1.632% under hop 6 (VDD),
  0.032% over; the top's drop under hop 6 (8.19 mV) is most of it.
- **Tap 7** still hangs on a chain of delay buffers from the root's net;
  flat hold at FF into hop 7 now passes (+4.1 ps), but the chain scales
  with the corner more than the trunk does.
- The tree stage (``top_cts.tcl``) still gives the trunk rule 0.16 um on M6,
  which the route stage sets back to the minimum width, and the comment of
  its trunk section still says that every trunk net drives one or two loads
  over at most 95 um (the quarter nets drive four loads and the tap feeders
  run up to 130 um). Changing that file reruns the top from its tree stage;
  both are to be mended with the next top rebuild.
- The sign-off well row stays pending as a tool fault (2,464 again on this
  GDS); ``scripts/check_wells.py`` stands in.
