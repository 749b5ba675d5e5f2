==========================
Run record: grid straps
==========================

1. Run
======

The summed clock-buffer drop still missed its limit after the trim stage
(run record "skew trim"): 1.659% against 1.6% at a hop 6 clock cell, of
which 8.35 mV came from the top's grid under hop 6 and 2.10 mV from the
hop's own. The top carries only power on M8 and M9, and the grid stage
lays those straps 1.6 um wide at a pair pitch of 6.25 um, a quarter of each
layer for each rail. M7, M8 and M9 count 0.401 ohm a square in sign-off's
grid solver. Over the strap pitch, each rail's M9 straps therefore make a
sheet of 1.57 ohm a square in the vertical direction, beside M7's narrow
straps (0.544 um at a pair pitch of 6.2 um, 4.6 ohm a square), and its M8
straps one of 1.57 ohm a square in the horizontal direction, alone.

A grid stage was added after the trim stage (``flow/nxr_ring/flow.mk``,
``flow/scripts/top_eco_grid.tcl``): it widens every M8 and M9 strap of both
rails about its centre line from 1.6 to 2.0 um on the routed database. That
is the technology LEF's maximum width on M8 (M9 has none); beside a wire
wider than 1 um over a parallel run of 1.8 um or more, the spacing table
asks 1.0 um, and 1.125 um remain. The vias stay as they were, and no signal
wire changes. The stage extracts again and times the result at SS and FF.

What ran, on the branch ``grid`` (commit 8c3b4cf) in a build folder copied
from the trim stage's: ``make -o build/nxr_ring/trim/eco/final.odb -j 3
TOP_ROUTE_THREADS=12 top-handoff top-picture``. The ``-o`` keeps make from
redoing the trim stage, whose script's comments changed after it ran (run
record "skew trim", commit b68cfd6); nothing that runs changed. The first
start of the grid stage stopped on a full disk while writing its database;
after old build folders were removed it ran again from the start.

2. Grid stage
=============

From ``build/nxr_ring/grid.log`` and ``grid/eco/grid.rpt``::

    grid: 66 M8 and 238 M9 straps widened from 1.6 to 2.0 um

Its extraction (``grid/eco/route_timing.rpt``): setup +24.3 ps at SS, hold
+3.6 ps at FF (the trim stage's +24.4 and +3.7): the wider straps on M8
add a little coupling to the M7 wires below them.

GDS, views and picture followed in the same make run.

.. image:: ../doc/images/grid_straps_top.png

The picture is made by ``flow/scripts/gds_picture.py`` from this run's GDS
(``make top-picture``); at its scale the straps' new width does not show.

3. Sign-off
===========

From a clone of the branch at 8c3b4cf whose build folder is the run's, with
the hop's sign-off folder copied in as in the run record "skew trim",
``signoff run signoff/nxr_ring.toml -j 8 --record``, 38 minutes::

    SIGNOFF OPEN nxr_ring (not signed off): 27 passed; open: lvs; not applicable: frozen, antenna, rebuilt, goals, faults, record

=====================================  ==========================================  ================
Figure (report.json)                   Value                                       Limit
=====================================  ==========================================  ================
Setup slack, func, SS                  +22.2 ps (cluster5 inject into u_hop5;      0 or more
                                       skew trim: +24.3)
Hold slack, func and shift, FF         +3.6 ps (skew trim: +3.7)                   0 or more
Clock slew, TT                         42.3 ps                                     60 ps
Static IR drop                         1.15% (7.25 mV, VDD, at u_hop6; skew        1.6%
                                       trim: 1.32%, 8.35 mV); VSS 1.11% (7.00 mV)
Power                                  272.57 mW (the hops with their own run's)
Grid                                   7 of 7: both rails fed, nothing cut off
Routing, DRC                           pass, no router marker; DRC passes with
                                       the 2.0 um straps
Wells (lvs)                            2,464 n-wells without a tap at the top      tool row
                                       alone (pending as a tool fault)
Clock latency, skew (sign-off's own)   517.4 ps, 72.1 ps
=====================================  ==========================================  ================

The well tool row was tried again on this GDS with signoff 1.6d: 2,464, as
before. ``runs/signoff.csv`` takes the run's figures.

4. Project checks
=================

From the branch's working tree while sign-off ran: ``make -k -j 3
check-scan check-bist check-four-state check-targets check-wells``, then
``make -k -j 2 check-insertion check-skew``; after it, ``check-clock-ir``
and the four flat runs (``make -k -j 4``).

==========================  ===================================================  ==========
Check                       Result                                               Limit
==========================  ===================================================  ==========
scan shift                  22 passed, 0 failed
BIST on netlists            95 passed, 0 failed
four-state                  31 passed, 0 failed
wells, read flat            all 5,786 n-wells reach a tap
targets                     6 passed: utilization 45.72%, channels 10.80 um,     46%, 12 um,
                            bands 10.26 um, SLVT 11.05% (hop), 2.95% (top)       25%
trunk leaves                4.8 ps                                               15 ps
insertion                   568.0 ps, late, at                                   600 ps
                            ``u_loader.u_request_sync.stage[0]``
skew                        97.8 ps (met; skew trim 97.1): late 568.0 ps         100 ps
                            there, early 470.1 ps at
                            ``u_control_pipe.g_tap[4].g_pad.g_stage[1].``
                            ``pad_access_d[31]``
clock-buffer IR, summed     1.485% at ``clkgate_driver_u_west_out_g_lane_3``     1.6%
                            in hop 6, VDD (met; skew trim 1.659%): top 7.25
                            mV under u_hop6 + hop 2.10 mV; VSS 1.411%; the
                            top's own clock cells 0.85% (VDD), 0.90% (VSS)
flat setup, SS              +6.6 ps, functional mode (met; skew trim +5.0)       0
flat hold, FF               +3.6 ps (met)                                        0
flat, shift mode            setup +2,716.8 ps (SS), hold +3.6 ps (FF)            0
==========================  ===================================================  ==========

The wider straps moved the latest clock arrival by 0.6 ps and the skew by
0.7 ps, through the coupling that M8 adds to the M7 wires below it. Flat
setup at SS is 15.6 ps below the top's own (+22.2 ps); flat hold at FF
equals it.

5. What is left
===============

The top is handed off at the grid stage. Sign-off is OPEN on the well tool
row alone, and every project check meets its limit.

- The well tool row (signoff 1.6d); ``scripts/check_wells.py`` stands in.
- The skew has 2.2 ps to spare, the trim stage's margin of 3 ps less the
  0.7 ps that the wider straps added.
- The grid stage widens straps that the grid stage lays narrower: the
  widths of ``top_pdn.tcl`` stay 1.6 um, since a change there redoes every
  stage after it. A rebuild from the grid stage should take the 2.0 um
  there and drop this stage.
- The grid stage's extraction and timing (21 lines) repeat those of
  ``top_eco_route.tcl``, and its loading those of ``top_eco_trim.tcl``
  (``duplicates --change``). They are not shared, since
  ``top_eco_route.tcl`` is a source of every ECO round's route and a change
  there redoes them.
