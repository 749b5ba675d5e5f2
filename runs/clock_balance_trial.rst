====================================
Run record: clock balancing trial
====================================

1. Run
======

A trial of the hop tree's balancing and of the top's clock round, run
apart from the hand-off: the scripts are on the branch ``next`` of this
repository (commits 3e9ef55, 6f3043a and e8224b4 on b9d11a6, and 9852391,
which mends the GDS stage; section 7) and ran in a build folder of their
own. The hand-off of the run record "trunk on M6" is
unchanged, and the top was not rebuilt on the trial's hop: a top rebuild
from synthesis takes about five hours at twelve threads (route 58 minutes
and four ECO rounds of 30 to 60 minutes each in the run record "trunk on
M6"), so it was not started.

- Hop: the tree stage and everything after it (``make hop-gds hop-views
  hop-picture``, eight threads, about 30 minutes) from the placed hop of
  the run record "hop tree rebuild": once for each commit (3e9ef55 twice,
  with the same figures), and twice with changes that were not kept
  (section 4); then ``signoff run signoff/nxr_hop.toml`` on a clone of the
  branch.
- Skew in the top: ``scripts/clock_skew.tcl`` on the routed top of the run
  record "trunk on M6" with the trial's hop netlist and views in place of
  the hand-off's (``FLAT_HOP_NETLIST``, ``FLAT_HOP_VIEWS``). The check now
  notes the skew over the hops' registers alone (``skew.hops``).
- Clock round: the branch's ``top_eco_clock.tcl`` and ``top_eco_route.tcl``
  on the first ECO round's database of the run record "trunk on M6", with
  the hand-off's hop, six threads; then the skew check on its extraction.

2. Where the skew comes from
============================

The skew check on the hand-off (run record "trunk on M6") reads 140.5 ps
against 100: late 560.4 ps at a gated register of the west turnaround,
early 419.9 ps at one of its ungated registers. Over the hops' registers
alone it reads 127.7 ps (``skew.hops``: late 556.9 ps in hop 5, early
429.2 ps at hop 7's SRAM clock pin). Each hop's registers spread over
58.9 ps, late at SS.

The hop's own extraction was read with OpenSTA (the routed hop's netlist
and SPEF with its functional SDC, late arrivals at SS): the two SRAM clock
pins at 183.6 and 186.1 ps, the registers from 205.1 to 242.6 ps, 195.3 ps
at the one register hung on a net of the builder's third level. The SRAMs'
buffers hung a level early: the tree stage hung each beside the nearest
buffer whose net reaches registers, and that was a third-level buffer whose
net also reaches one register. The leaves' inputs are reached between 178
and 204 ps and their loads differ, while the registers of one leaf lie
within 1.7 ps of each other (median; 13.8 ps at most).

In the top, the west turnaround's 14 ungated registers arrive at 484 ps and
its 896 gated registers at 540 to 560 ps. At the tree stage its gated
leaves were estimated at 514 to 544 ps against a target of 530 ps (a tree
stage run with the trial's hop views, read on ``cts_tree.odb``), so the
tree stage left them no balance buffer, and the clock round, which can only
take out balance buffers from a late leaf, could not bring them in.

3. Hop tree changes
===================

- The SRAMs' clock buffers hang beside a leaf: a buffer whose net reaches
  registers and no further buffer.
- A register on a net of tree buffers moves to the nearest leaf.
- Each clock gate's registers are cut into leaves at the middle of the
  longer side of each group's spread until a group holds at most 16 and
  spans at most 20 um; a register more than 20 um from the middle of the
  others of its group, and more than three times their median distance,
  gets a leaf of its own (at most two a group).
- Leaf balancing (``hop_clock_balance.tcl``): on the placement estimate,
  each leaf more than 3 ps early is tried with no pad, one BUFx2 pad (SLVT,
  RVT or LVT) or two (LVT then SLVT, or LVT twice) in front of it, and each
  unpadded leaf more than 3 ps late with the next size up; every setting is
  timed on all the leaves at once and each leaf keeps its best. The target
  is the 85th percentile of all the sinks.

4. Hop results
==============

Late arrivals at SS on each trial's routed extraction (the OpenSTA reading
of section 2), the tree stage's own estimate (``cts.log``), the route
stage's clock report (``route_clock.rpt``, early to late with OCV), and the
skew check in the top (``spread.u_hop0``, ``skew.hops``):

=========================  ================  ================  ================  ================
Figure                     Hand-off          3e9ef55           6f3043a           e8224b4
=========================  ================  ================  ================  ================
Tree stage, after balance  n/a               224.7 to 242.0    225.3 to 242.0    226.6 to 244.5
SRAM clock pins            183.6, 186.1      233.5, 239.0      227.1, 233.4      238.7, 228.0
Registers                  205.1 to 242.6    230.9 to 264.9    224.7 to 264.6    223.0 to 258.6
Registers, 1st to 99th     n/a               231.6 to 262.4    225.2 to 251.2    223.7 to 252.2
route_clock.rpt at SS      161.0 to 242.6    200.8 to 264.9    194.5 to 264.6    194.2 to 258.6
Worst clock pin slew, SS   60.5              70.4              79.8              35.6
Clock buffers              337               480               484               657
Spread in the top          58.9              33.8              not run           35.5
skew.hops                  127.7             110.1             not run           110.5
=========================  ================  ================  ================  ================

All in ps; the tree stage of e8224b4 ran at ten threads, its route at
eight. A first run without the far-register rule had its registers from
216.6 to 260.2 ps, the latest alone on its leaf 10 ps after the leaf's
other 15 registers, with 71 ps of slew at SS. The latest register of 3e9ef55 and 6f3043a is the same one,
``u_inject.g_lane[2].lane_data[17]``, 62 um south of the other 13
registers of its leaf: the first cut (along the whole spread's longer side)
and the halving by count both grouped it there, and the far-register rule
had split off two others of that group already. Cut at the middle, it has
a leaf of its own region, and the worst clock pin slew falls to 35.6 ps;
the 20 um span gives 403 leaves where there were 282. The latest registers
of e8224b4 are on u_inject's lane 2 leaves again. The 3e9ef55 figures in
the top came from a copy of the skew check that wrote out its arrivals, with
the same definition as ``skew.hops``; the others from the check itself.

Sign-off of 3e9ef55 (``signoff run signoff/nxr_hop.toml -j 4``, 16
minutes)::

    SIGNOFF FAIL nxr_hop (not signed off): 27 passed; failed: slack, clocks; not applicable: frozen, antenna, rebuilt, levels, faults

- clocks: slew at TT 65.9 ps against 60 at that register's clock pin, 1 of
  4,138 pins.
- slack: hold at FF -7.6 ps from ``u_collar.ram_wdata[62]`` to the east
  SRAM's ``wd_in[62]``, 2 endpoints. The SRAM is now clocked with the
  registers; at FF its clock comes 30 ps after the collar register's, which
  hangs on the gate chain beside the pin, and the SRAM asks 50 ps of hold.
- Its figures: clock latency 229.9 ps and skew 38.4 ps at SS (run record
  "hop tree rebuild": 208.9 and 43.2), IR drop 0.34%, power 32.6 mW.

Sign-off of e8224b4 (``signoff run signoff/nxr_hop.toml -j 10``, 8
minutes, after its GDS was streamed again; see section 7)::

    SIGNOFF FAIL nxr_hop (not signed off): 27 passed; failed: electrical, record; not applicable: frozen, antenna, rebuilt, levels, faults

- electrical: slew at SS 0.330 ns against 0.32 at the scan-enable pins of
  ``u_drop``'s lanes 4 and 5, 11 pins (10 at TT, 11 at FF).
- record: power 33.864 mW against the recorded 32.253 mW (within 0.645);
  the tree has 657 clock buffers where the hand-off has 337. The record is
  rewritten only when a hop is handed off.
- clocks, slack and every other group pass: setup +48.6 ps, hold +8.4 ps at
  FF (the SRAM's hold at FF passes on this tree), clock slew 28.1 ps at TT
  (limit 60).
- Its figures: clock latency 220.8 ps and skew 32.4 ps at SS, IR drop
  0.34% (2.12 mV), power 33.9 mW of which the clock 5.6 mW, cell area
  4,399 um2 (hand-off 4,329).

The routed hop of e8224b4 is pictured in ``doc/images/hop_clock_trial.png``
(made by ``flow/scripts/gds_picture.py`` from its GDS, as the hand-off's
``doc/images/hop_layout.png``).

The latency rose by about 22 ps: 13 ps of it before the tree's two roots,
on the net from the pin buffer, which routed slower than in the hand-off,
and the rest from the target at the 85th percentile.

Balancing again on the global route, in the route stage before its timing
repair, was tried and left out: each setting's incremental route moved the
tree's other nets too, and the sinks spread over 26.6 ps on the global
route after it against 22.5 ps before. Measured against the routed hop, the
placement estimate of 3e9ef55 was 12.7 ps early on the mean (the root net),
with a standard deviation of 4.6 ps over the leaves; u_inject's gated
leaves, whose drivers feed eight leaves each, came 21 to 26 ps after their
estimate.

5. Clock round
==============

The branch's clock round moves a tap's gate feeds ahead of the tap buffer
when the leaves under a feed are late by more than half the tap buffer's
delay, and balances them with the tap's other leaves. On the first ECO
round's database of the run record "trunk on M6" (``clock.log``)::

    tap 0, target 505.1 ps, 118 leaves 18.0 to 69.9 ps from it, median 27.2; 2 gate feeds moved ahead of the tap (40.0 ps), 0 tap buffers, 0 leaf buffers added, 87 removed

The other taps moved no feed and did as in that run record. The round's
route took 62 minutes at six threads and left no marker. On its extraction
(``scripts/clock_skew.tcl`` with the hand-off's hop):

=========================  ======================  ======================
Figure                     Hand-off (4 rounds)     Trial clock round
=========================  ======================  ======================
skew.all                   140.5                   128.2
skew.hops                  127.7                   128.0
West turnaround, late      484.1 to 560.4          511.2 to 551.7
Control pipeline, late     494.0 to 530.8          495.3 to 555.9
East turnaround, late      497.4 to 515.1          499.6 to 517.5
Setup SS, hold FF          +11.9, +4.1 (sign-off)  -4.7, -12.5 (route)
=========================  ======================  ======================

All in ps. The hand-off's column is after all four rounds; the trial's is
after the clock round only, whose setup and hold the later rounds repair.
The west turnaround's spread halved, but the control pipeline, whose
leaves hang on every tap, came 25 ps later at its latest.

6. Well check, tried again
==========================

``signoff run signoff/nxr_ring.toml --only lvs`` on the hand-off (signoff
1.6d, the GDS of the run record "trunk on M6") reports the same 2,464
n-wells without a tap, all of them inside the hops, and the row stays
pending as a tool fault.

7. A GDS left behind
====================

The first sign-off of e8224b4 failed drc and lvs on a GDS of the route
before it: the route stage writes the DEF without a recipe of its own, and
make kept the DEF's date from before the route ran, so the GDS stage was
not redone after a rerun of the route alone. Both GDS stages now name the
database as well (``flow/nxr_hop/flow.mk``, ``flow/nxr_ring/flow.mk``). The
hand-off's GDS files are newer than their databases, so they are not
affected.

8. What this gives, and what is left
====================================

- With the trial's hop in the hand-off's top, the hops' registers alone
  skew 110.1 ps (was 127.7). The early arrival is 0.86 to 0.87 of the late
  one at SS, not 0.95/1.05 = 0.905, so a register clocked at 540 ps late is
  clocked 72 ps earlier early: at the hops' latency the spread left for the
  whole ring is about 28 ps, against 33.8 ps in each trial hop alone.
- The hop needs its leaves balanced on the routed extraction, where the
  placement estimate's error (4.6 ps standard deviation, 21 to 26 ps on
  u_inject's leaves) no longer counts, and its scan-enable slew in
  ``u_drop`` mended, before it can be handed off. Repairing slew 10%
  inside the limit on the global route (``repair_design -slew_margin 10``,
  commit 5ed600a, reverted in 43c2463) found nothing to repair there and
  left the routed hop as it was: those pins are within 0.288 ns on the
  global route, so the repair has to be made on the extraction.
- The top's clock round balances in steps of one BUFx4 (25 ps), so each
  tap's leaves keep up to half a step each way; it needs the hop's finer
  pads, and the control pipeline's leaves need to be looked at tap by tap.
- Each of these needs a top rebuild from synthesis on the new hop, about
  five hours, before sign-off.
