=============
Run table
=============

Each row is one run that decided something, with its record. WNS, TNS and
hold are at the slow corner (hold at the fast corner once the tree is built),
in the functional mode.

====================  ========  ==========  ========  ======  ==========  ========  ======  =============
Run                   Level     Stage       WNS (ps)  TNS     Hold (ps)   Overflow  DRC     Area (um2)
====================  ========  ==========  ========  ======  ==========  ========  ======  =============
first_synthesis       nxr_hop   synthesis   n/a       n/a     n/a         n/a       n/a     3,423 (cells)
hop_place             nxr_hop   placement   0         0       -20.7       n/a       n/a     13,007 (die)
hop_cts               nxr_hop   clock tree  0         0       +7.5 (FF)   n/a       n/a     13,007 (die)
hop_route_first       nxr_hop   route       0         0       +5.9 (FF)   0         0       13,007 (die)
top_place             nxr_ring  placement   0         0       -2.9        n/a       n/a     143,795 (die)
hop_signoff           nxr_hop   sign-off    0         0       +5.5 (FF)   0         0       13,007 (die)
top_cts               nxr_ring  clock tree  0         0       +5.8 (FF)   n/a       n/a     143,794 (die)
top_route_first       nxr_ring  route       n/a       n/a     n/a         0         43,379  143,794 (die)
top_route_second      nxr_ring  route       +27.7     0       +8.0 (FF)   0         130     143,794 (die)
hop_rebuild           nxr_hop   sign-off    0         0       +1.7 (FF)   0         0       13,007 (die)
top_route_third       nxr_ring  sign-off    0         0       -12.6 (FF)  0         9       143,794 (die)
top_route_fourth      nxr_ring  sign-off    -30.6     -12300  -4.5 (FF)   0         5       143,794 (die)
top_eco               nxr_ring  sign-off    +0.2      0       -8.3 (FF)   0         1       143,794 (die)
top_eco_round2        nxr_ring  sign-off    +0.25     0       +5.3 (FF)   0         2       143,794 (die)
top_eco_round3        nxr_ring  sign-off    +9.5      0       +5.2 (FF)   0         0       143,794 (die)
hop_tree              nxr_hop   sign-off    0         0       +1.1 (FF)   0         0       13,959 (die)
top_trunk             nxr_ring  sign-off    +4.0      0       -1.3 (FF)   0         1       152,738 (die)
top_trunk_m6          nxr_ring  sign-off    +11.9     0       +4.1 (FF)   0         0       152,738 (die)
clock_balance_trial   nxr_hop   sign-off    +48.6     0       +8.4 (FF)   0         0       13,959 (die)
hop_leaf_flavours     nxr_hop   sign-off    +42.5     0       +11.2 (FF)  0         0       13,959 (die)
branch_lift           nxr_ring  sign-off    +10.9     0       +3.6 (FF)   0         0       152,738 (die)
leaf_split            nxr_ring  sign-off    +10.8     0       +3.6 (FF)   0         0       152,738 (die)
skew_trim             nxr_ring  sign-off    +24.3     0       +3.7 (FF)   0         0       152,738 (die)
grid_straps           nxr_ring  sign-off    +22.2     0       +3.6 (FF)   0         0       152,738 (die)
ring_reset_crossings  nxr_hop   sign-off    +28.5     0       +13.9 (FF)  0         0       13,959 (die)
tap_copy_handshake    nxr_ring  finish      +6.7      0       +3.6 (FF)   0         1       152,738 (die)
handshake_rebuild     nxr_ring  touchup     +6.7      0       +2.8 (FF)   0         1       152,738 (die)
well_row_retry        nxr_hop   sign-off    +28.5     0       +13.9 (FF)  0         0       13,959 (die)
====================  ========  ==========  ========  ======  ==========  ========  ======  =============

The first hop route reached 0 markers, but its fill failed and the routed
database was not kept; the second, with the fixed stage, routed and filled
(run record "first hop route").

The first top route was stopped in detailed routing with 43,379 markers; the
hops' M6 pins were off the top's tracks (run record "first top route"). The
second was stopped when detailed routing stalled at about 130 markers, most
of them on the trunk's wide M5 wires; its slack is that of global route
(run record "second top route").

The hop was rebuilt from a clean checkout on a new machine and signed off
again (run record "hop rebuild"); the top was built on it and routed to 9
markers, streamed and signed off whole with its misses listed (run record
"third top route").

The fourth top route took the third's causes out (scan enable repaired, a
wider trunk of odd width, rails on M1 and M2, bumps over the whole outline,
scan outputs gated) and ended with no judged DRC marker and IR within the
limit, but with setup at SS missed on the cluster inputs by the extra hold
padding of global route (run record "fourth top route").

The ECO stage repaired the fourth top route on its extraction (Vt swaps for
setup, slew buffers, leaf clock buffers moved to their registers) and
rerouted 2,499 nets; its second route attempt ended with one marker after
the first stopped on a pin without an access point. A Vt stage behind it
took setup at SS from -5.7 to +0.2 ps at sign-off without moving a cell or a
wire. Its database was the hand-off until the second ECO round, with hold
at FF and the smaller misses on the pending list (run record "ECO stage").

The second ECO round split two leaf clock buffers whose registers stood in
two groups, turned the hold cells that the first round had used as
repeaters back into buffers and repaired hold. After its reroute, setup,
hold, clock slew and slew pass at sign-off in every mode and corner; two
router markers are left on the pending list (run record "second ECO
round").

The third ECO round rerouted the two nets at the second round's markers,
with the trunk rule held to the LEF's wide-wire spacing and a keep-out over
one VSS via landing, and swapped three trunk pair buffers to LVT, which
brought the trunk's leaves within 11.1 ps. Sign-off ran whole and ended
OPEN, with every group passing but the well check's tool fault (run record
"third ECO round").

The hop was rebuilt with its gate and gated trees rebuilt by the script,
SLVT clock buffers and a core sized for a growth of 1.32; it signs off with
a latency of 208.9 ps at SS (was 283.1) and 45.0% utilization (was 48.9%)
(run record "hop tree rebuild").

The top was rebuilt on it with a trunk of short stages, the taps fed off the
hops' path, the top's gated trees and gate feeds rebuilt and each early leaf
delayed at the tree stage, then repaired in three rounds: the ECO round, a
clock round that balanced the taps' leaves on the extraction, and a last ECO
round (run record "trunk rebuild"). The routed trunk was found on M4 at
minimum width. The scripts of the fourth top route's Vt stage and of its
second and third ECO rounds (``top_eco_vt.tcl``, ``top_eco_vt_apply.tcl``,
``top_eco_round2.tcl``, ``top_eco_round3.tcl``) were written for that route's
database and were removed with this rebuild; they are in the history up to
commit b9fa3b2.

The trunk of that rebuild was found on M4 because the grid's stacks under
the M7 straps leave no room for its 0.16 um M6 wires. The top was routed
again from the same global route with the trunk's guides moved up to M6
(at its minimum width) and M7, then repaired in the same three rounds; the
hops' clock pins came 85 to 90 ps earlier, and the ring insertion delay
fell to 560.4 ps, within its limit. A fourth ECO round mended the slew that
the third round's reroute left on one scan net, and sign-off ended OPEN
with only the well check's tool row open (run record "trunk on M6").

A trial on the branch ``next``, apart from the hand-off, rebuilt the hop's
tree from the tree stage with the SRAMs clocked beside a leaf, the gated
registers cut into compact leaves and every leaf padded to a common target
on the placement estimate; in the hand-off's top its registers spread over
35.5 ps (58.9) and the hops' registers alone skew 110.5 ps (127.7). Its
sign-off fails on scan-enable slew (0.330 ns) and on the record's power. A
clock round that moves the west turnaround's gate feeds ahead of their tap
halved that turnaround's spread. The top was not rebuilt on the trial's hop
(run record "clock balancing trial").

A second trial on the same branch added an ECO stage to the hop: on the
routed extraction, late padded leaves lose their pads, slow load pins get a
buffer of their own, and every leaf and its nearest pad take the flavour
nearest a common target before hold is repaired. The hop's registers then
spread over 10.6 ps at SS, its sign-off fails only the record (cell area
and power differ from the hand-off's), and in the hand-off's top the hops'
registers alone skew 91.8 ps. The top's target now takes the hop's late
arrivals with the late derate, each top ECO round sets its leaves' flavours,
and a rebuild of the top on this hop was started on the branch (run record
"hop leaf flavours").

The top was rebuilt on that hop to the hand-off's stages on the same
branch. Its clock round now lifts a branch of a tap's register tree onto
the tap's own net when the tree stage fed leaves beside the tap the long
way round (tap 0: 60 ps gained at the branch), and four ECO rounds left no
marker, setup +10.9 ps and hold +3.6 ps. The project's skew check reads
120.9 ps (140.5 on the hand-off) and flat setup -19.0 ps (-28.1), but
sign-off fails the clock slew at TT on three registers 84 um from their
leaf (93.5 ps against 60), so the hand-off stays that of the run record
"trunk on M6" (run record "branch lift").

The top was then rebuilt again from its first ECO round on the same hop,
on the branch ``skew``: the clock round gives a leaf whose far registers
see more than sign-off's clock slew limit a copy of itself for them, and
judges a leaf that also feeds other leaves on every register below it.
Sign-off ends OPEN on the well tool row alone, with setup +10.8 ps, hold
+3.6 ps and the clock slew at TT 42.3 ps; the project's skew check reads
117.2 ps, insertion 587.3 ps, flat setup -19.0 ps and the summed
clock-buffer IR 1.659% (run record "leaf split").

A trim stage after the four ECO rounds then fitted the top's ring
registers into the window that the hops' own registers leave under the
skew limit, by the flavour of eight clock cells above them and one
register moved from a branch's own net to a leaf, and set 142 of the top's
hold buffers on the hop inputs to LVT against flat setup; only the moved
register's two nets were routed again. Sign-off ends OPEN on the well tool
row alone, with setup +24.3 ps and hold +3.7 ps; the project's skew check
reads 97.1 ps, insertion 567.4 ps and flat setup +5.0 ps, all within their
limits, and the summed clock-buffer IR is still 1.659% (run record "skew
trim").

A grid stage after it widened the top's M8 and M9 straps, which carry only
power, from 1.6 to 2.0 um on the routed database. The top's drop under hop
6 fell from 8.35 to 7.25 mV, and the summed clock-buffer IR to 1.485%.
Sign-off ends OPEN on the well tool row alone, with setup +22.2 ps, hold
+3.6 ps and IR 1.15%, DRC passing with the wider straps; every project
check meets its limit (skew 97.8 ps, flat setup +6.6 ps). This top and its
hop are the hand-off (run record "grid straps").

The ring reset was found to clear data that another clock domain could
still be copying: the loader's response, the BIST result snapshot and the
ring's refusal of a TAP request. They now keep no reset, and the TAP takes
the BIST done flag through a synchronizer of its own. The hop's port
budgets were found to exceed the period; they now add up to it, and the hop
was rebuilt from synthesis on a new machine with them and signed off: PASS,
setup +28.5 ps and hold +13.9 ps. The top has not been laid out on the
changed RTL or the rebuilt hop, so the top's hand-off above stays that of
the run record "grid straps", made with the RTL before the change (run
record "ring reset crossings").

The TAP copy of the BIST results rested on a toggle, so two BISTs that
ended while TCK was stopped left the copy at an older result. It now comes
through a request and acknowledge handshake with a valid flag, and the TAP
samples the request, the flag and every snapshot bit at one edge. The top
was rebuilt from synthesis on this RTL through the ECO stage and the
clock, touchup and finish rounds: the route stage's detailed route took 3 hours
5 minutes and left 9 markers, the ECO stage's reroute none, and the clock
touchup and finish rounds one each, an M3 spacing at a VSS landing that
the next round covers with a keep-out; the finish round's marker has no
round after it. After the finish round setup is +6.7 ps at SS and hold
+3.6 ps at FF. Each round's route took 1.3 to 2.2 hours. The trim and
grid stages, the top's sign-off and the
project checks have not run on it, so the hand-off stays that of the run
record "grid straps". The hop was signed off again at b550448: PASS, 28 groups, the same figures (run record "TAP copy
handshake").

The build folder of that top was lost with the machine, and the hop and
the top were built again from synthesis on a new one. The hop's sign-off
gave the same figures (PASS, 28 groups), and the top gave the same figures
as before through the touchup round, whose route left one M3 marker at a
VSS landing, setup +6.7 ps at SS and hold +2.8 ps at FF. Routes took 43 to
48 minutes a round on this machine (110 to 131 on the earlier one). The
trim stage now routes the nets at the finish round's markers again, and
the ECO stage's route can be told the instance to free from its first
attempt. The run was stopped in the finish round; the hand-off stays that
of the run record "grid straps" (run record "handshake rebuild").

The build folder was lost with the machine once more, and the hop and the
top were started again from synthesis on a machine on which every stage
took 1.7 to 1.9 times as long. The hop took 95 minutes and its sign-off
gave the same figures (PASS, 28 groups); the top gave the same figures
through global route and was stopped at the start of the route stage, since
its layout would have needed about eight and a half hours more. The sign-off well check,
tried again on the tree stage's database with fill, still counts the hops'
n-wells without the hops' taps (2,480; all 5,786 reach a tap read flat), so
its row stays pending (run record "well row retry").
