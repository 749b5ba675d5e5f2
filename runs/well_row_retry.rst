==============================
Run record: well row retry
==============================

1. Why
======

The top's layout on the current RTL had reached the touchup round in the
run record "handshake rebuild", and that build folder was lost with the
machine: this machine started with an empty build folder again. The hop and
the top were started again from synthesis at c99d12e, whose flow inputs are
those of 2cd1808 (c99d12e changes only the README). The sign-off command's
well check, which stands as a tool row in ``signoff/pending``, was tried
again on a GDS of the top on this RTL.

2. Machine
==========

15 cores of an Intel Xeon at 2.0 GHz and 47 GB. Every stage that ran took
1.7 to 1.9 times as long as on the machine of the run record "handshake
rebuild", and the hop's detailed route 1.8 times.

3. Hop
======

``make HOP_THREADS=8 hop-gds hop-views hop-picture`` from an empty build
folder, 06:27 to 08:02 (95 minutes; 56 in the run record "handshake
rebuild"): placement at 06:32, the tree stage at 06:35, global route at
06:40, detailed route 45 minutes at a peak of 15.2 GB (25 minutes), the ECO
stage 07:32 to 07:58, then the GDS, the three views and the picture. Final
setup +27.9 ps at SS and hold +13.9 ps at FF (``final_timing.rpt``), as in
that record.

The hop's sign-off (``signoff run signoff/nxr_hop.toml -j 3 --record``, from
a clone whose build folder is the run's, 08:02 to 08:36, beside the top's
placement and tree stages) wrote the same figures into ``runs/signoff.csv``
as the run record "ring reset crossings", so the file did not change::

    figures: ... setup_slack_ns=0.02849 hold_slack_ns=0.013881 ...
    SIGNOFF PASS nxr_hop: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

4. Top
======

``make -j 3 TOP_ROUTE_THREADS=12
TOP_ECO_FREE='u_control_pipe.g_gather\[0\].east_fail\[10\]$$_DFF_P_'
top-handoff top-picture`` from 08:02, on the rebuilt hop. Every figure came
out as in the run records "TAP copy handshake" and "handshake rebuild":

=====================  ========  ===================================================
Stage                  Minutes   Result (its report)
=====================  ========  ===================================================
Synthesis, floorplan   1         ``synth.v`` at 08:02
Scan, grid, placement  8         22,466 cells (``place.rpt``)
Tree stage             27        setup +22.9 ps at SS, hold +4.8 ps at FF (``cts_timing.rpt``)
Global route, repair   30        setup -4.0 ps at SS, hold -3.2 ps at FF (``groute_timing.rpt``)
=====================  ========  ===================================================

The route stage started at 09:08 and was stopped at 09:09, with the rest
of the chain. At the ratio of section 2 the route stage and the
four routed rounds after it (ECO stage, clock round, touchup round and trim
stage), with the grid stage, the GDS and the views, would have taken about
eight and a half hours more, so the layout could not have finished before
the run was stopped in any case.

5. Well tool row
================

The well check of sign-off's lvs group was run on the tree stage's
database in a clone of its own, with its own build folder that links the
rebuilt hop. The database was given the route stage's plain fill
(``filler_placement`` with the cells of ``top_route.tcl``) and written as a
DEF, the GDS was streamed by the top's rule of ``flow/nxr_ring/flow.mk``
(``TOP_FINAL`` at that DEF), and
``signoff run signoff/nxr_ring.toml --only lvs -D stage=filled`` judged it
with signoff 1.6d::

    fail wells: 2480 n-wells reach no tap (fill every row): 599.184,169.83 um, 686.016,169.83 um, ... and 2475 more [open: tool: ...]
    pass gds/wires, gds/cells, devices, ports, shorts
    fail opens: 42118 of 42145 nets open (the database has no signal wire yet)

``scripts/check_wells.py`` on the same GDS, read flat with the hops'
layout::

    PASS wells - all 5786 n-wells of nxr_ring reach one of its 29220 taps, partitions' included

So the check still counts n-wells inside the hops that reach the hops' own
taps only (2,464 on the grid stage's GDS in the run record "grid straps",
2,480 here on a layout without signal wires and with the tree stage's fill),
and the row stays pending as a tool fault. Without the fill the same run
counted 8,709, since the top's own rows were then not filled either.

6. What is open
===============

- The top's layout on the current RTL: the route stage, the ECO stage, the
  clock and touchup rounds, the trim and grid stages, the GDS, the views, the
  picture, the top's sign-off and ``make checks``. A build from an empty
  build folder took 5 hours 22 minutes to the touchup round on the machine
  of the run record "handshake rebuild". On this one the top alone would
  take about 10 hours from synthesis to the grid stage, after 95 minutes
  for the hop.
- The hand-off stays that of the run record "grid straps" (88dfc58), made
  with the RTL before the crossing mends.
