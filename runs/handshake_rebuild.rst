==================================
Run record: handshake rebuild
==================================

1. Why
======

The top's layout on the RTL of the run record "TAP copy handshake" had
reached the finish round when its build folder was lost with the machine:
the new machine started with an empty build folder. The hop and the top
were built again from synthesis at the current commit, with the same flow
inputs as that record but for the two flow changes of section 2, which touch
only the ECO stage's route and the trim stage.

2. Flow changes
===============

- The finish round is the last round that routes more than the trim
  stage's own nets, and in the run record "TAP copy handshake" it left one
  M3 spacing marker between ``net9218`` and a VSS landing at (36.40,
  171.69), which no later stage routed again. The marker parsing and the
  keep-outs over supply landings of ``top_eco.tcl`` now live in
  ``flow/scripts/eco_markers.tcl``, which also stops the session on a
  marker that it can't parse (it was seen to stop on a report with a line
  between ``srcs`` and ``bbox``, and to set a keep-out over a VSS via of
  the hop's grid). ``top_eco_trim_setup.tcl`` takes off the wires of the
  nets that the finish round's marker report names, sets keep-outs over the
  supply landings there, gives those nets new guides with the moved
  registers' nets, and the trim stage's route routes them again
  (207d38a). The ECO rounds behave as before: the ECO stage of this run
  read the same 9 markers, set the same 9 keep-outs and rerouted the same
  2,612 nets as that record.
- The ECO stage's route takes the instances to free from its first attempt
  (``TOP_ECO_FREE``, 50d58f1). Every run with the same inputs and thread
  count gives the same route stage, and the first attempt in the run record
  "TAP copy handshake" stopped after an hour with ``DRT-1231`` on the SE pin
  of ``u_control_pipe.g_gather[0].east_fail[10]``. This run's make was
  stopped at the start of that attempt and started again with that
  instance named (its database name, ``$`` written ``$$`` for make)::

      make TOP_ROUTE_THREADS=12 TOP_ECO_FREE='u_control_pipe.g_gather\[0\].east_fail\[10\]$$_DFF_P_' top-handoff top-picture

3. Hop
======

``make HOP_THREADS=8 hop-gds hop-views hop-picture`` from an empty build
folder at aad1e15, 22:27 to 23:23 (56 minutes; 2 hours 14 minutes in the
run record "ring reset crossings" on the earlier machine): detailed route
25 minutes at a peak of 15.2 GB (66 in that record), the ECO stage 17
minutes. Final setup +27.9 ps at SS and hold +13.9 ps at FF
(``final_timing.rpt``).

The hop's sign-off (``signoff run signoff/nxr_hop.toml -j 3 --record``
from a clone whose build folder is the run's, 24 minutes, beside the top's
placement and tree stages) wrote the same 15 figures into
``runs/signoff.csv`` as the run record "ring reset crossings", so the file
did not change::

    SIGNOFF PASS nxr_hop: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

4. Top
======

``make TOP_ROUTE_THREADS=12 top-handoff top-picture`` from a clone at
207d38a, from 23:23, on the rebuilt hop, and from 01:28 the same command
with ``TOP_ECO_FREE`` at 50d58f1 (section 2). Every figure that the run record
"TAP copy handshake" gives for the stages below came out the same:

=====================  ========  ==================================================
Stage                  Minutes   Result (its report)
=====================  ========  ==================================================
Synthesis, floorplan   1         14,296 cells
Scan, grid, placement  5         22,466 cells
Tree stage             14        setup +22.9 ps at SS, hold +4.8 ps at FF (``cts_timing.rpt``)
Global route, repair   24        setup -4.0 ps at SS, hold -3.2 ps at FF
Route stage            77        detailed route 71 minutes, 9 markers, peak 42.1 GB
ECO repair             3         263 cells new, moved or resized, 2,612 nets to reroute
ECO route              48        0 markers (first attempt, the named flop freed)
=====================  ========  ==================================================

Detailed route at twelve threads took 71 minutes where the same route took
185 in the run record "TAP copy handshake" and 58 in the run record "trunk on
M6", with the same markers at every iteration::

    Iteration  0      1     2     3    ...  16
    Markers    13750  4197  3325  272  ...  9
    Minutes    11.6   13.3  8.3   6.0  ...  3.9

Its first two iterations sweep the whole die whatever the number of nets to
route: in the ECO stage's route of 2,612 nets they took 12.8 and 12.4
minutes. The route stage's extraction gives setup +3.1 ps at SS and hold
+0.8 ps at FF (-7.6 ps at SS), as before; the ECO stage's repair took them
to +6.3 ps and +4.4 ps at SS (``eco_repaired_timing.rpt``), and its route to
setup +5.9 ps at SS and hold -15.7 ps at FF (``eco/route_timing.rpt``), which
the clock and touchup rounds repair.

The rounds that followed, from the ECO stage's routed database:

=====================  ========  ==================================================
Round                  Minutes   Result (its report)
=====================  ========  ==================================================
Clock round, repair    3         144 clock buffers added, 1,949 nets to reroute
Clock round, route     44        1 marker; setup -10.5 ps at SS, hold -3.0 ps at FF
Touchup round, repair  3         163 masters changed, 713 nets to reroute; setup +6.6 ps, hold +4.4 ps
Touchup round, route   43        1 marker; setup +6.7 ps at SS, hold +2.8 ps at FF
=====================  ========  ==================================================

Each came out as in the run record "TAP copy handshake": the clock round
lifted both of tap 0's branches onto the tap's net (53.7 and 129.7 ps),
split the same two clock nets (101.0 and 92.8 ps of slew at SS), and its
route left the same M3 spacing marker between ``net9278`` and VSS at
(253.30, 2.18), with the worst clock pin slew 54.8 ps
(``clock/eco/route_clock.rpt``). The touchup round read that marker, set
one keep-out over its VSS landing and rerouted the same 713 nets.
Its route left the same marker as before, an M3 spacing between
``net9215`` and VSS at (36.36, 136.10), which the finish round covers with
a keep-out. Each route took 43 to 48 minutes here, where the same routes
took 110 to 131 on the earlier machine.

The finish round had started (03:49) when this record was written, and
the run was stopped in it.

5. Not run and open
===================

- The finish round's route, the trim and grid stages, the GDS, the views
  and the picture have not run on this build, so the trim stage's reroute
  of the finish round's marker nets has not run either. The top's
  sign-off, ``make checks`` and the well row's stand-in check have not run
  on it, and the hand-off stays that of the run record "grid straps", made
  with the RTL before the changes.
- From an empty build folder on this machine the hop took 56 minutes to
  its views and the top 4 hours 26 minutes to the touchup round's route.
  The finish round, trim, grid, GDS and views, and the top's sign-off come
  on top of that, and did not fit in this run.
- Tap 0's leaves were up to 61.2 ps after their target after the touchup
  round of the earlier build; whether the trim stage brings the skew
  across partitions within 100 ps on this top is not known.
- The weaknesses of the bench that the run record "TAP copy handshake"
  lists stand as written there.
