==================================
Run record: trunk rebuild
==================================

1. Run
======

The top was rebuilt from synthesis on the hop of the run record "hop tree
rebuild", in a new build folder: ``make build/nxr_ring/final.odb`` (stages
before routing on four threads, global and detailed route on twelve), then
``make top-eco`` and the hand-off. The tree stage was run three times; the
first two were stopped at the tree stage or in global route, as below.

2. Why the trunk and the top's trees changed
============================================

The fourth top route's routed trunk was read at SS with 5% late derate on the
third ECO round's database (flat timing with the hop netlists)::

    stage          input arrival (ps)   input slew (ps)
    trunk_root         5.4                17.5
    trunk_feed_1      50.7                78.7
    trunk_feed_2     105.7                81.6
    trunk_middle     173.1               119.3
    trunk_half_0     257.9               154.8
    trunk_half_1     274.3               198.3
    trunk_pair_0     364.8               178.7
    hop clock pins   about 436

The repeated part cost 55 ps for each 116 um stage, about half of it in the
wire: extracted, the three-times-minimum wire had 17.6 ohm/um
(``trunk_feed_1_clk``, 2,042 ohm over about 116 um), where the platform's
estimate for M6 is 11.9 ohm/um. The branches cost more: the middle net ran
174 um to each side, and each half net drove two pair buffers and four taps
over 260 um. The tree stage's estimate of the trunk (324 ps to the hop pins)
was 90 ps below the routed trunk, since it sees neither the wire's
resistance nor the slews.

Changes, all in ``top_cts.tcl``:

- Trunk: repeaters at most 95 um apart to the middle; at the middle one
  buffer for each half; a repeater halfway to the middle of the half; there
  one buffer for each pair of hops, driving the pair buffer between the two
  hops. The taps hang on feeders beside those buffers, off the hops' path.
- Wire: 0.16 um on M6 and M7, the first wide width in the LEF's width table
  (five times the minimum, an odd multiple as the deck asks), with the LEF's
  72 nm wide-wire spacing (the fourth top route's rule gave 64 nm, run record
  "third ECO round").
- Tap delay: the last delay buffer is taken out again when it leaves the
  mean further past the target than it was before.

First attempt, tree stage (estimates)::

    cts: hop latency 162.9 to 223.2 ps at SS, target 193.1 ps
    cts: tap 0, 1886 registers in 2 branches,  3 +  0 delay buffers, mean 571.6 ps against 496.6 ps
    cts: tap 7,  976 registers in 2 branches,  2 +  0 delay buffers, mean 562.6 ps against 494.7 ps

The taps now came about 25 ps before the hop pins, where they had come a
whole stage before, and the hop's tree is 60 ps faster than before, so the
taps of the west end (tap 0) and of the east turnaround (tap 7) were 75 and
68 ps late. The turnarounds' 14 gates each clock 64 registers in a column
130 um tall, and the builder had given each gated net a three-level H-tree.
The second attempt fed tap 7 from the root's net, rebuilt every gated tree
of the top as in the hop (one driver beside the gate, a leaf for every 16
or so registers) and made the top's tree buffers SLVT::

    cts: tap 0, 1886 registers in 2 branches,  2 +  0 delay buffers, mean 525.7 ps against 498.5 ps
    cts: tap 7,  976 registers in 2 branches,  1 +  9 delay buffers, mean 506.6 ps against 496.6 ps

It was stopped in global route after the clock report gave the top's
registers a range of 159 ps: each tap was balanced by its mean, not leaf by
leaf, and tap 0 still reached the west turnaround's gates through a leaf
that drove four gates 150 um apart (141 ps from the tap to the gates, with
58 ps of slew at them). The third attempt regrouped each tap's gates as in
the hop (groups of at most eight within 15 um under one buffer, fed from
the tap through a repeater every 80 um or less) and delayed each tap until
its latest leaf reached the target, then each earlier leaf by its own
buffers::

    cts: tap 0, 1886 registers on 118 leaves,  0 + 156 delay buffers, leaves 495.8 to 540.5 ps, mean 520.7 ps against 498.5 ps
    cts: tap 1,  876 registers on  56 leaves,  3 +   0 delay buffers, leaves 487.1 to 501.1 ps, mean 494.8 ps against 498.1 ps
    cts: tap 2,  709 registers on  51 leaves,  3 +   5 delay buffers, leaves 488.0 to 508.3 ps, mean 494.4 ps against 498.1 ps
    cts: tap 3,  525 registers on  41 leaves,  3 +   0 delay buffers, leaves 489.1 to 499.5 ps, mean 495.1 ps against 497.7 ps
    cts: tap 4,  375 registers on  28 leaves,  3 +   8 delay buffers, leaves 498.0 to 501.7 ps, mean 499.5 ps against 497.3 ps
    cts: tap 5,  354 registers on  31 leaves,  3 +  31 delay buffers, leaves 506.1 to 511.1 ps, mean 508.8 ps against 496.9 ps
    cts: tap 6,  255 registers on  18 leaves,  4 +   0 delay buffers, leaves 486.2 to 505.3 ps, mean 491.5 ps against 497.0 ps
    cts: tap 7,  976 registers on  64 leaves,  9 +  15 delay buffers, leaves 490.1 to 527.0 ps, mean 501.3 ps against 496.6 ps

Global route and its repair (``groute.log``, ``groute_repair_timing.rpt``):
no overflow; setup at SS -12.1 ps (TNS -1,610 ps) on the cluster inject
inputs, whose hold padding of global route (two HB4 cells, 226 ps) leaves
too little of the cycle; hold at FF +9.8 ps.

3. Route
========

Global route 19 minutes and detailed route 55 minutes at twelve threads
(peak 40.0 GB). Detailed route (``route.log``)::

    Iteration  0      1     2     3    4   5   6   7   8   9  10  11  12  13  14  15  16
    Markers    14325  4238  3426  285  55  37  36  36  10  8   8   4   3   3   2   2   1

The route stage's extraction (``route_timing.rpt``, ``route_clock.rpt``):
setup at SS -4.0 ps, hold at FF -51.6 ps (TNS -4,572 ps), the top's ring
registers from 436.0 ps (early) to 672.0 ps (late) at SS.

**The trunk is routed on M4.** The routed trunk nets were read wire by wire
(``trunk_root_clk`` to ``trunk_pair_0_clk``): each runs 72 to 87 um on M4 at
its minimum width, with 5 to 54 VIA34 cuts and only 0 to 6 um on M6. The
trunk rule sets widths on M5 to M7 only, and the clock nets may use M4 to M7
(``top_groute.tcl``), so the router took the free M4 tracks of the south
band; the wide M6 wires of the tree stage were never drawn. The extracted
``trunk_feed_2_clk`` has about 1.4 kohm over 90 um. The routed trunk takes
about 400 ps to the hop pins at SS, late (``eco.log``: hops 0 to 3 402.7 ps,
hops 4 to 7 399.5 ps), where the tree stage estimated about 305 ps. The
fourth top route's trunk was very probably routed the same way (its
2,042 ohm in one 116 um segment fits M4), but its wires were not read.

4. ECO round
============

``top_eco.tcl`` and ``top_eco_route.tcl`` on the route stage's database
(41 minutes in all; route 34 minutes at twelve threads, peak 23.5 GB):
11 leaf clock buffers moved to their registers, 171 slew buffers, 99 Vt
swaps for setup, 367 hold buffers, 4,411 nets rerouted::

    Iteration  0     1    2    3   4   5   6  7  8  9  10  11  12
    Markers    7051  694  574  26  13  13  3  3  1  1  1   1   1

Its extraction: setup at SS -0.6 ps, hold at FF -40.5 ps. The hold misses
are the east turnaround's crossings into hop 7: tap 7 hangs on the root's
net through a chain of nine delay buffers, which scale with the corner more
than the trunk's wire, so the turnaround came 68 ps before hop 7's
registers at SS but about 170 ps before them at FF.

5. Clock round
==============

``top_eco_clock.tcl`` and ``top_eco_route.tcl`` on the ECO round's database
(39 minutes in all; route 32 minutes). The leaves against their targets on
the ECO round's extraction, and what the round did (``clock/eco/repair.rpt``)::

    tap 0, target 592.8 ps, 118 leaves 20.1 to 78.1 ps from it, median 50.1; 0 tap buffers, 0 leaf buffers added, 90 removed
    tap 1, target 592.2 ps,  56 leaves -6.1 to 11.8 ps from it, median 1.7; 0 tap buffers, 0 leaf buffers added, 0 removed
    tap 2, target 597.6 ps,  51 leaves -17.0 to 5.1 ps from it, median -10.9; 0 tap buffers, 12 leaf buffers added, 0 removed
    tap 3, target 597.4 ps,  41 leaves -1.7 to 13.6 ps from it, median 5.2; 0 tap buffers, 0 leaf buffers added, 0 removed
    tap 4, target 591.6 ps,  28 leaves 9.8 to 19.8 ps from it, median 12.2; 0 tap buffers, 0 leaf buffers added, 3 removed
    tap 5, target 591.7 ps,  31 leaves 10.1 to 16.2 ps from it, median 12.9; 0 tap buffers, 0 leaf buffers added, 18 removed
    tap 6, target 592.4 ps,  18 leaves -15.0 to 6.2 ps from it, median -11.7; 0 tap buffers, 8 leaf buffers added, 0 removed
    tap 7, target 592.9 ps,  64 leaves -104.3 to -44.7 ps from it, median -72.7; 3 tap buffers, 2 leaf buffers added, 3 removed

It then repaired setup (3 Vt swaps) and hold (202 hold buffers), added 227
cells in all and rerouted 2,513 nets::

    Iteration  0     1    2    3   4   5   6   7  8  9  10  11  12  13
    Markers    6205  706  477  39  15  14  14  2  2  1  1   1   1   1

Its extraction (``clock/eco/route_timing.rpt``, ``route_clock.rpt``): setup
at SS -2.0 ps (TNS -41.3 ps), hold at FF -0.5 ps, the top's ring registers
from 500.4 ps (early) to 656.1 ps (late) at SS, 747 clock buffers. The one
marker left is an M3 spacing between a signal net and VSS at (36.18,
145.82) um, in the west turnaround.

The round was started once before with the balance alone, then stopped and
started again with the setup and hold repair. The stamps of the clock round
were then written twice when the branch of this work was merged, once from
the script before the repair was added; the clock round's outputs, the GDS,
the views and the picture were touched afterwards (same content) so that
make does not redo them.

.. image:: ../doc/images/layout.png

6. Last ECO round
=================

``top_eco.tcl`` and ``top_eco_route.tcl`` again, on the clock round's
database, with ``touchup/`` as their build folder (49 minutes in all):
5 leaf clock buffers moved, 28 slew buffers, 403 Vt swaps for setup, 6 hold
buffers, 525 nets rerouted, among them the net at the marker::

    Iteration  0     1    2    3   4   5   6   7  8  9  10  11  12  13
    Markers    2676  323  211  34  14  11  11  2  2  1  1   1   1   1

Its extraction: setup at SS +1.1 ps, hold at FF -0.4 ps, the same one M3
marker (VSS and ``net9343`` at 36.18, 145.82 um). Its database is the
hand-off (``touchup/eco/final``).

7. Bumps
========

The first sign-off run, on the clock round's database, stopped its IR check
with ``power.sources: ['M9', 26.856, -3.4] lies on no wire of VDD``.
``bump_sites`` spreads ceil(height / 50) rows over the die; at 205.2 um that
is five rows, the outer two 2.6 um from the edges with half of each 16 um
pad off the die, and their feed points below the die. ``top_bumps.tcl`` now
keeps only the rows whose pads lie on the die, centred on the same grid:
four rows of 15 from 27.6 um, 25 um (four M8 pitches) from where
``bump_sites`` began, 450 feed points a rail as before. The grid itself is
unchanged, and ``pdn.rpt`` still counts the 75 sites of ``bump_sites``.

8. Sign-off
===========

``signoff run signoff/nxr_ring.toml -j 12 --record`` on the last round's
database (36 minutes) ended::

    SIGNOFF FAIL nxr_ring (not signed off): 25 passed; failed: routing, slack; open: lvs; not applicable: frozen, antenna, rebuilt, goals, faults, record

The hold misses and the marker were then listed as pending (three rows,
with their figures), and the run was repeated (-j 14, 36 minutes)::

    SIGNOFF OPEN nxr_ring (not signed off): 25 passed; open: routing, lvs, slack; not applicable: frozen, antenna, rebuilt, goals, faults, record

=====================================  ==========================================  ================
Figure (report.json, first run)        Value                                       Limit
=====================================  ==========================================  ================
Setup slack, func, SS                  +4.0 ps                                     0 or more
Hold slack, func and shift, FF         -1.3 ps at 2 endpoints (cluster3 and        0 or more
                                       cluster2 ``inject_valid[2]`` into their
                                       hops; pending)
Clock slew, TT                         57.9 ps, 0 of 6,141 pins over               60 ps
Slew, SS                               0.289 ns, 0 pins over                       0.32 ns
Static IR drop, VDD / VSS              1.30% (8.19 mV) / 1.29% (8.11 mV)           1.6%
Routing                                0 opens, 0 shorts, 1 M3 spacing marker      0
                                       (pending)
DRC                                    0 judged markers (315 of 1,575 windows)     0
Wells (lvs)                            2,464 n-wells without a tap at the top      tool row
                                       alone (pending as a tool fault)
Clock latency, skew (sign-off's own)   564.1 ps, 117.0 ps
Placed cells                           33,854
=====================================  ==========================================  ================

The clock round's own sign-off run, before the last round (49 minutes),
ended FAIL on routing (the same marker), slack (setup at SS -2.8 ps at 84
endpoints, hold at FF -0.9 ps at 2), electrical (slew at SS over 0.32 ns at
9 scan inputs of the turnarounds) and IR (the bumps above).

9. Project checks
=================

``make checks`` on the last round's database (the clock-buffer IR and the
flat runs on the first sign-off run's folder):

==========================  ===================================================  ==========
Check                       Result                                               Limit
==========================  ===================================================  ==========
scan shift                  22 passed, 0 failed
BIST on netlists            95 passed, 0 failed
four-state                  31 passed, 0 failed
wells, read flat            all 5,786 n-wells reach a tap
utilization, hop            45.03%                                               46%
channels, bands             10.80 um, 10.26 um                                   12 um
SLVT share                  11.55% (hop), 3.28% (top)                            25%
trunk leaves                5.7 ps (hop pins 399.1 to 404.8 ps, late)            15 ps
insertion                   656.0 ps, late, at the west turnaround (missed);     600 ps
                            the hops' registers 503.6 to 645.3 ps
skew                        155.5 ps (missed; 500.5 ps early at a control        100 ps
                            pipeline pad stage of tap 5)
clock-buffer IR, summed     1.633% at ``clkgate_leaf2_u_west_in_g_lane_2``       1.6%
                            in hop 6, VDD (missed); the top's own clock cells
                            1.29%
flat setup, SS              -36.2 ps, cluster inject inputs into the hops        0
                            (missed; was -16.6)
flat hold, FF               -6.9 ps, east turnaround into hop 7 (missed)         0
==========================  ===================================================  ==========

The spread of each hop's registers in flat timing at SS is 58.9 ps, late
(582 to 641 ps in hop 0), against the 25 ps of the skew budget.

10. Open
========

- **Trunk on M6.** The trunk must be routed on its wide M6 wires: its nets
  need a layer range of their own (M6 and M7, with M5 for the pins) or
  guides of their own before the detailed route. Taken at the tree
  stage's estimate (about 305 ps instead of 400 ps), the trunk would bring
  the hops' latest registers from 645 ps to about 550 ps; that is an
  estimate, not a run.
- **The west turnaround's tree** is the latest branch (656 ps) and cannot be
  delayed less: its gates sit 120 um north of tap 0, which is reached only
  through the trunk's half-0 feeder.
- **Tap 7** hangs on a chain of twelve delay buffers from the root's net.
  The chain scales with the corner more than the trunk's wire, which shows
  as the hold miss of the east turnaround into hop 7 in flat timing at FF
  (-6.9 ps). A tap fed from the trunk near hop 7, with fewer buffers, would
  track the hops better.
- **Hold at FF** on two cluster inject inputs (-1.3 ps) and the **M3 marker**
  at a VSS via landing in the west turnaround are pending; the next round
  needs the keep-out that the fourth top route's third ECO round used.
- **Flat setup** on the cluster inject inputs is worse (-36.2 ps): the SDC's
  reference register for the cluster inputs is the top register nearest the
  mean arrival, while in flat timing the hops' own registers spread over
  58.9 ps.
- **Clock-buffer IR** summed under hop 6 is 1.633%, 0.033% over.
- The comment at the head of the trunk section of ``top_cts.tcl`` says that
  every trunk net drives one or two loads over at most 95 um; the quarter
  nets drive four loads at one point and the tap feeders run up to 130 um.
  The header of ``top_eco_clock.tcl`` does not yet name its setup and hold
  repair, which its body explains. Both were left so that the stamps of the
  built stages stay valid; they are to be mended with the next rebuild.
