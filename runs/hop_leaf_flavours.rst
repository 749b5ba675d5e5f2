================================
Run record: hop leaf flavours
================================

1. Run
======

A second trial of the clock balancing on the branch ``next``, apart from
the hand-off, after the run record "clock balancing trial". The hand-off of
the run record "trunk on M6" is unchanged. The branch adds, on e8224b4 and
9852391:

- 219f525, a49777e and 26b76fb: an ECO stage for the routed hop
  (``flow/scripts/hop_eco.tcl``), in two sessions; the route stage now
  writes ``routed.*`` and the ECO stage ``final.*`` (section 2).
- 37e19f4: the hop's slow view session reports the first and last late
  arrival at the registers (``late_clock_arrival`` in
  ``nxr_hop_slow_clock.rpt``).
- c4ce8f6 and 37e19f4: the top's target for its ring registers, and a
  flavour pass in each ECO round of the top (section 5).

What ran:

- Hop: the route stage and everything after it (``make hop-views hop-gds
  hop-picture``, eight threads) from the tree stage's database of the run
  record "clock balancing trial" (e8224b4): route 31 minutes, the two ECO
  sessions 11 and 15 minutes. Then ``signoff run signoff/nxr_hop.toml -j 8``
  on a clone of the branch, 8 minutes.
- Skew in the top: ``scripts/clock_skew.tcl`` on the routed top of the run
  record "trunk on M6" with this hop's netlist and views in place of the
  hand-off's (``FLAT_HOP_NETLIST``, ``FLAT_HOP_VIEWS``), one thread.
- Top: the flavour pass alone on the hand-off's last ECO round (section 5),
  and a rebuild of the top from synthesis on this hop (section 6).

2. Hop ECO stage
================

The placement estimate that the tree stage balances on erred by 4.6 ps
(standard deviation over the leaves) and by 21 to 26 ps on u_inject's
eight-leaf drivers (run record "clock balancing trial"), and the scan-enable
slew that sign-off failed is seen only on the extraction. The ECO stage
works on the routed extraction at SS and FF, in two sessions:

1. Netlist round, on ``routed.odb``. A padded leaf more than 8 ps past the
   85th percentile of the sinks loses its pads (a pad adds 16 to 42 ps,
   25 on the mean). Every load pin whose slew on the extraction is over
   0.288 ns (90% of 0.32), scan enable free, gets a BUFx4 of its own group
   at the group's middle (``insert_buffer``). New cells are legalized with
   the others locked, the nets whose pins changed are routed again, and the
   round writes ``eco_1.odb`` and its DEF, then its extraction.
2. Clock round, on ``eco_1``. Every leaf buffer and the pad nearest it are
   tried in each flavour (SLVT, LVT, RVT), one timing update a setting over
   all the leaves at once; the target is the arrival that leaves the
   narrowest spread of the leaves' means, and each leaf takes the setting
   nearest it, twice. A flavour keeps the footprint and the pins, so no wire
   changes. Hold is then repaired at FF with the route stage's 14 ps of
   margin, scan enable free, the hold cells are routed, and the round
   writes ``final.odb`` and ``final.def``, then ``final.spef``.

Measured on the trial hop, a flavour step of a BUFx12 leaf is 5 ps (SLVT to
LVT, 2.9 to 8.2 over the leaves) and 14 ps (SLVT to RVT, 8.9 to 21.5); of
its BUFx2 pad 5.5 and 14.4 ps. The leaves are SLVT after the tree stage, so
a flavour can only delay a leaf; a late leaf without a pad stays late.

3. Hop results
==============

Late arrivals at SS on the routed extraction (OpenSTA, the hop's functional
SDC with its 5% OCV), the tree's figures from sign-off, and the skew check
with the hop in the hand-off's top:

============================  ==============  ==============  ==============
Figure                        Hand-off        e8224b4         This trial
============================  ==============  ==============  ==============
Sinks, late at SS             183.6 to 242.6  223.0 to 258.6  239.1 to 249.7
Spread of the sinks           59.0            35.6            10.6
Sign-off clock latency        208.9           220.8           227.3
Sign-off clock skew           43.2            32.4            21.3
Worst clock pin slew, SS      60.5            35.6            43.9
Setup SS, hold FF (sign-off)  n/a             +48.6, +8.4     +42.5, +11.2
Spread in the top             58.9            35.5            10.6
skew.hops in the top          127.7           110.5           91.8
============================  ==============  ==============  ==============

All in ps. The hand-off's sign-off figures are from the run record "hop
tree rebuild". In the netlist round 4 leaves of u_inject's lane 2 (252.5 to
258.4 ps) lost their pads and 2 slew buffers were put in (11 scan-enable
pins of ``u_drop``'s lanes 4 and 5 on ``net248``, one load of
``drop_next_data[283]``); after it the sinks spread over 26.1 ps (223.3 to
249.3). The clock round set its target at 244.5 ps and gave 127 leaves LVT,
77 RVT and 22 SLVT of those without a pad, and the padded ones the other
combinations (``eco_2.log``); the leaves' means then lie 10.4 ps apart at
best, since an unpadded leaf's flavours are 5 and 9 ps apart. Hold repair
put in 181 hold cells (HB4xp67). The hop has 30,141 cells, utilization
45.7% and 11.1% SLVT cells.

In the hand-off's top, each hop's registers now spread over 10.6 ps and the
hops' registers alone skew 91.8 ps (late 564.0 ps in hop 5, early 472.2 ps
in hop 7). The whole check reads 144.2 ps there, since the hand-off's top
was balanced for the old hop: its turnarounds and control pipeline are
clocked at 484 to 531 ps, while the new hop's registers come at 549 to
564 ps. The top's rebuild on this hop (section 6) balances them anew.

Sign-off of this hop (``signoff run signoff/nxr_hop.toml -j 8``)::

    SIGNOFF FAIL nxr_hop (not signed off): 28 passed; failed: record; not applicable: frozen, antenna, rebuilt, levels, faults

- record: cell area 4,417.3 um2 against the recorded 4,329 (within 86.6)
  and power 32.91 mW against 32.253 (within 0.645). The record is
  rewritten only when a hop is handed off.
- Every other group passes, electrical (slew) and lvs among them. Its
  figures: clock latency 227.3 ps, clock skew 21.3 ps, port skew 11.9 ps,
  clock slew 29.7 ps, IR drop 0.334% (2.10 mV), setup +42.5 ps, hold
  +11.2 ps.

The routed hop is pictured in ``doc/images/hop_flavour_trial.png`` (made by
``flow/scripts/gds_picture.py`` from its GDS).

4. Two faults found on the way
==============================

- The first version of the ECO stage ran all its rounds in one session and
  wrote its database after the last extraction. Extraction drops the
  router's patches (as the route stage's comment says), so the database
  lacked them: sign-off failed routing (Corner_Spacing on M2 to M6, 5,766
  markers), drc (M2.S.6, M3.S.6, V1.M2.EN.2 and others) and gds/wires (5
  patches on M2). Each round now writes its database and DEF before it
  extracts, and the second reads the first's in a session of its own.
- The same version repaired slew with ``repair_design -slew_margin 10`` on
  the extraction. repair_design reads no extraction (EST-0027: it falls
  back to wire load models, of which ASAP7 has none) and found the
  scan-enable net at 0.350 ns within its limit. The pins are now taken
  from ``report_check_types -max_slew`` with a design limit of 0.288 ns.

5. Top changes
==============

- Target. The tree stage and the clock round balanced the top's ring
  registers to the hop's clock pin plus the middle of
  ``report_clock_latency``'s range in the hop's view session, whose first
  figure is an early one and which has no derate; the skew check derates
  the hop's cells and wires by 5%. In the sign-off of the run record "trunk
  on M6" the earliest early arrival of the ring was a west turnaround
  register (419.9 ps, the hops' earliest 429.2 ps). The target is now the
  middle of the hop's late register arrivals (``late_clock_arrival``),
  times the late derate that the top's functional SDC sets
  (``hop_target_latency`` in ``flow/scripts/top_setup.tcl``): 236.1 ps past
  the hop's clock pin for this hop.
- Flavours. Each ECO round of the top (``top_eco.tcl``) gives each buffer
  leaf of the taps and the balance buffer nearest it the flavour that
  brings the leaf's registers nearest their tap's target on the round's
  extraction (``flow/scripts/top_clock_flavours.tcl``), before its timing
  repair. The clock round balances in BUFx4 steps of 25 ps, so a leaf may
  stay up to half a step off. Run alone on the hand-off's last round with
  its own hop (23 seconds, four threads; the deviations below are against
  the new target), 269 of 407 leaves changed flavour:

  =====  ======  ===============  ===============
  Tap    Leaves  Before           After
  =====  ======  ===============  ===============
  0      118     -29.6 to +45.1   -8.2 to +45.1
  1      56      -11.5 to +4.6    -2.5 to +4.6
  2      51      -19.4 to -4.4    -7.2 to +4.0
  3      41      -4.3 to +8.3     +0.1 to +8.3
  4      28      -13.6 to +11.6   -0.6 to +11.6
  5      31      -16.6 to -9.7    -6.1 to +3.2
  6      18      -12.5 to +7.2    -4.1 to +7.2
  7      64      -15.7 to +12.0   -5.4 to +5.6
  =====  ======  ===============  ===============

  All in ps. Late leaves that are SLVT already stay late; tap 0's latest
  are the west turnaround's gated leaves, which the clock round moves ahead
  of the tap.

6. Top rebuild
==============

The top was rebuilt from synthesis on this hop, with the branch's scripts
(``make TOP_ROUTE_THREADS=12 top-handoff`` in the branch's build folder,
started at 22:46). A first start on the hop of the first ECO version was
stopped in its tree stage when that hop's sign-off failed (section 4).

The tree stage's estimate, per tap (``cts.log``; the hand-off's tree stage
of the run record "trunk rebuild" in brackets):

=====  =====================  ==================  ===================
Tap    Leaves, estimate       Mean (target)       Tap + leaf buffers
=====  =====================  ==================  ===================
0      535.0 to 590.9         559.2 (541.3)       1 + 196 (0 + 156)
1      536.4 to 573.7         548.4 (540.9)       5 + 1 (3 + 0)
2      533.2 to 550.9         543.1 (541.0)       5 + 0 (3 + 5)
3      538.8 to 548.6         545.2 (540.6)       5 + 0 (3 + 0)
4      539.7 to 551.1         542.3 (540.3)       5 + 8 (3 + 8)
5      539.0 to 545.1         541.9 (539.9)       5 + 0 (3 + 31)
6      534.9 to 560.4         543.2 (539.9)       5 + 19 (4 + 0)
7      527.6 to 591.6         550.9 (539.6)       10 + 95 (9 + 15)
=====  =====================  ==================  ===================

All in ps, late at SS. The targets are 42 to 43 ps later than the hand-off's
(496.6 to 498.5 ps): 35 ps from the new hop's latency and the rest from the
derate. Global route left no overflow; its repair ended at -10.2 ps setup
(TNS -825.4 ps) and +8.5 ps hold at FF, against -12.1 ps (TNS -1,609.7 ps)
and +9.8 ps in the hand-off's build.

Route (12 threads, 61 minutes) left 4 markers, which the ECO rounds take up,
with setup +4.9 ps at SS and hold -4.2 ps at FF on its extraction. On that
extraction the top's leaves came after their targets nearly everywhere
(``eco.log``, the flavour pass's "before"):

=====  ======  ===============  ===============
Tap    Leaves  Before           After flavours
=====  ======  ===============  ===============
0      117     -2.5 to +77.8    -2.5 to +73.8
1      56      +2.3 to +38.5    +0.1 to +34.2
2      46      -0.1 to +17.8    -0.1 to +17.8
3      41      +11.3 to +22.3   +11.3 to +22.3
4      23      +9.4 to +19.4    +7.5 to +15.0
5      36      +1.6 to +8.2     +1.6 to +8.2
6      18      -1.3 to +26.8    -1.8 to +21.5
7      64      -17.8 to +53.4   -2.5 to +49.2
=====  ======  ===============  ===============

All in ps. The flavour pass changed 141 of 401 leaves, nearly all to SLVT;
a leaf that is SLVT already cannot be made faster, so the late taps stayed
late. The first ECO round's repair ended at setup -0.3 ps and hold +4.3 ps
at FF on the route's extraction with its new cells unextracted
(``eco/eco_repaired_timing.rpt``); its route stopped on a pin without an
access point (DRT-1231 at ``u_tap.status_fail[12]``'s SE pin) and was run
again with that pin's neighbourhood freed, as ``flow/nxr_ring/flow.mk``
provides.

The first round's routed extraction (``eco/route_timing.rpt``): setup
-0.8 ps at SS, hold -10.0 ps at FF (one endpoint), one M3 spacing marker
between ``net9455`` and a VSS landing at (730.69, 117.20), 30,611 top cells
(3.6% SLVT). The rebuild was stopped in its clock round, once that round's
repair had written ``clock/eco/repaired.odb`` and as its route began, to end
the session's runs; the build folder keeps every stage's database for the
next run to go on from.

7. Clock round changes
======================

The clock round could only take out a late leaf's own balance buffers, and
taps 1 to 4 had no such buffers: their lateness comes from the tree stage's
delay buffers in front of the tap, five a tap where the hand-off had three.
Commit 328a6eb on the branch:

- A tap whose median leaf is late loses some of the tree stage's delay
  buffers in front of it, nearest the tap first. The last one after the
  trunk stays: removing tap 0's single delay buffer put the tap on the
  trunk's own net, and incremental global route then stopped with
  GRT-0228 (an edge's usage below zero, 65441 of 3300). Trials of the
  round on the route's extraction (two or three threads, about five
  minutes each) located it: the round passed with no tap removal and with
  removal on tap 3 alone, and failed with removal on tap 0 alone; destroying
  the emptied net only after global route, moving the loads in
  ``remove_chain``'s order, and moving the gate feeds after the removal did
  not help.
- The gate feeds of a late tap move ahead once the tap's delay buffers are
  settled.
- Leaves and taps are balanced to the middle of the next round's flavour
  reach (0 to +14 ps for an SLVT leaf): an early leaf gets buffers only
  beyond 19.5 ps, a late leaf or tap loses one from 5.5 ps.

In the rebuild, on the first ECO round's extraction (``clock.log``), the
round took one delay buffer from taps 1, 2, 3, 4 and 7, moved tap 0's two
gate feeds ahead of it (26.6 ps), took 79 of tap 0's leaf buffers and 7
elsewhere out, and added 23 leaf buffers (103 buffers with its repair,
1,425 nets to reroute). Its route was stopped at its start (section 6).

8. What is left
===============

- The top's clock round, on the first ECO round's database, and the two
  ECO rounds after it, then the GDS, views, sign-off and the project
  checks; then the branch can be merged with its records (the hop's record
  row is rewritten then).
- The tree stage's estimate is early on the routed top by some 10 to
  20 ps at taps 1 to 4; the clock round now takes that up.
- The clock-buffer IR drop summed over both levels (1.632% in the
  hand-off) and the well tool row are as in the run record "trunk on M6".
