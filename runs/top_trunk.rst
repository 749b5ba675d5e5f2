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

ROUTE_AND_AFTER
