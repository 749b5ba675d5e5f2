=======================
Run record: skew trim
=======================

1. Run
======

A trim stage was added after the top's four ECO rounds
(``flow/nxr_ring/flow.mk``, section "trim stage"). It reads the finish
round's routed database of the run record "leaf split" (unchanged, with
the hop of the run record "hop leaf flavours") and changes it as little as
a route allows:

- the flavour (SLVT, LVT or RVT) of clock cells above the top's ring
  registers, so that every ring register, hop or top, lies within the
  skew limit (``flow/scripts/top_eco_trim.tcl``, section 2);
- the flavour of the top's hold buffers on the hop inputs, so that flat
  setup there meets its limit (``flow/scripts/top_eco_trim_setup.tcl``,
  section 3);
- one register moved from a branch's own net to a leaf, whose two nets are
  routed again (``flow/scripts/top_eco_route.tcl``).

A flavour has the same footprint and pins, so no other wire changes. The
stage reads two figures from the flat ring that the top's own sessions,
which see a hop as its timing view, cannot give: the hops' own register
arrivals (``flow/scripts/top_hop_window.tcl``) and the flat slack through
each of the top's hold buffers at SS and FF
(``flow/scripts/top_flat_slacks.tcl``), both with the hop netlists and
parasitics as the project's flat checks read them
(``scripts/flat_design.tcl``).

Two runs were made, each with ``make TOP_ROUTE_THREADS=12`` in its own
working tree and build folder, started from a copy of the finish round:

1. The clock trim alone (commit bd7c2d6, build folder of the branch
   ``skew``): trim, route, GDS and views, then the skew, insertion and
   flat checks (section 4). It was not signed off.
2. The whole stage (commit ef15062, branch ``trim2``, in a build folder
   copied from the first run's before its trim): the clock trim again,
   the hold buffers, route, GDS, views and picture, then sign-off with
   ``--record`` and the project checks (sections 5 to 7). Its database is
   the hand-off. The commit after it changed two comments of
   ``top_eco_trim.tcl`` and nothing that runs.

2. Clock trim
=============

The hops' registers, read flat at SS with 5% OCV (``trim/hop_window.rpt``),
come from 471.6 ps (early, hop 6) to 563.8 ps (late, hop 0), 92.2 ps
apart. The skew check takes the latest late arrival less the earliest early
one over every ring register, so the top's registers must lie, early
arrival and late, in a window of 100 ps that also holds the hops'. The
trim keeps them within 97 ps (a margin of 3 ps); the window's low end then
lies between 466.8 and 471.6 ps, where the top's latest and earliest are
equally far outside.

The tree is read from the ring clock port down through buffers and clock
gates. A cell may change flavour when its subtree holds top registers and
no hop clock pin: the leaves, balance buffers, branches, clock gates and
the taps' own buffers, delay buffers and feed buffers, 957 cells over 5,956
registers. The trunk that carries the clock to the hops keeps its cells.
The trim is greedy: for each of the ten registers furthest outside the
window on each side, every other flavour of every cell above it is tried,
and the one that most reduces the furthest excess (or at equal excess, the
sum) is kept, if the worst setup and hold at SS stay at zero or more.

One register could not be brought in by any flavour: tap 1's
``clkbuf_1_0__f``, which drives six leaves, also drives
``u_control_pipe.g_row[2].row_control_d[6]`` itself, whose early arrival
lay 106.8 ps before the latest late one below that cell, since OCV counts
their whole common path twice. Such a register is left out of the trim and
moves to the nearest leaf below the cell (``clkbuf_leaf_3``, 2.8 um away).

From ``trim/eco/trim.rpt`` (the same in both runs)::

    before: top late 541.7 to 587.3 ps, early from 470.1 ps; ring skew 117.2 ps; ...; worst setup 10.8 ps, hold 13.7 ps at SS
    after:  top late 543.5 to 567.8 ps, early from 470.7 ps; ring skew 97.1 ps; ...; worst setup 10.7 ps, hold 13.0 ps at SS; the 1 registers to move to a leaf left out
    flavour SL->L          2: trunk_tap_feed_3 trunk_tap_feed_1
    flavour L->SL          4: trunk_tap_0_delay_0 clkbuf_leaf_12_trunk_tap_0_clk_regs_balance1_0 clkbuf_leaf_13_trunk_tap_0_clk_regs_balance1_0 u_west_turnaround.g_stage\[0\].g_lane\[2\].u_gate.u_icg
    flavour R->SL          2: clkbuf_1_0__f_trunk_tap_1_clk_regs_balance1_0 clkbuf_1_0__f_trunk_tap_1_clk_regs

The first move took tap 1's ``clkbuf_1_0__f`` and its balance buffer back
from RVT, which the finish round's flavour pass had set for the register
that now moves; the second took ``trunk_tap_0_delay_0``, which feeds tap 0
and the west turnaround's gates, from LVT to SLVT (1,884 registers 9.8 ps
earlier). Two feed buffers went the other way, for the earliest
registers of taps 2 to 5.

In the first run's report the "after" line read a ring skew of 108.6 ps:
that version of the script counted the register to be moved at its old
arrival. The line now leaves it out, as the excess does.

3. Hold buffers on the hop inputs
=================================

The top's sessions time a hop input against the hop's view, which carries
no OCV on the hop's own paths: in the run record "leaf split" flat setup
read -19.0 ps on the cluster inject inputs where the top's own timing read
+10.8 ps. Those inputs pass the top's hold buffer and then one or two of
the hop's own (HB4xp67, RVT, about 115 ps each at SS), and flat hold at FF
kept 70 ps and more on them (``trim/flat_slacks_FF.rpt``).

``top_eco_trim_setup.tcl`` reads the clock trim's database at SS and FF.
Each of the top's hold buffers whose flat setup slack lies below 5 ps
takes the LVT flavour of its cell (the flow uses only LVT and RVT hold
cells). The change of the cell's own slack in this session moves the flat
figure: a swap is kept where flat hold at FF stays at 10 ps or more, the
top's own hold through the cell at 5 ps or more, and the top's worst setup
and hold at each corner at zero or more. From ``trim/eco/trim_setup.rpt``::

    flat_setup_hold_cells  -19.0 ps before, 5.0 ps after (estimated from this session's changes)
    hold_cells_to_lvt      142
    worst_setup            13.6 to 24.0 ps (SS), hold 3.6 to 3.6 ps (FF)
      hold14768 R to L: flat setup -19.0 to 10.9 ps, flat hold 76.5 to 70.1 ps, own hold 70.5 to 64.1 ps

Each swap gained about 30 ps of setup at SS and gave up about 6.4 ps of
hold at FF. None was refused.

4. First run: the clock trim alone
==================================

Route of the two nets (``trim_route_1.log``, twelve threads, 34 minutes):
no marker. Its extraction (``trim/eco/route.rpt``, ``route_timing.rpt``):
setup +14.0 ps at SS, hold +3.7 ps at FF, 30,702 cells (3.0% SLVT).

The checks on it (``make -k -j 4 check-skew check-insertion flat-SS-func
flat-FF-func``, one thread each):

- skew.all 97.1 ps (limit 100): late 567.4 ps at ``u_loader.word[10]``,
  early 470.3 ps at ``u_control_pipe.g_tap[4].g_pad.g_stage[1].pad_access_d[31]``;
  the hops alone 92.1 ps; trunk leaves 4.7 ps.
- insertion.max 567.4 ps (limit 600), at ``u_loader.word[10]``.
- flat setup at SS -19.0 ps (the hold buffers were not yet set), flat hold
  at FF +3.7 ps.

5. Second run: the whole stage
==============================

The clock trim made the same eight moves and the same register move as in
the first run; 142 hold buffers went to LVT (section 3). Route of the two
nets (``trim_route_1.log``, twelve threads, 31 minutes, detailed route 25
minutes at a peak of 18.7 GB)::

    Iteration  0   1   2   3  4  5
    Markers    82  64  62  2  2  0

Its extraction (``trim/eco/route.rpt``, ``route_timing.rpt``,
``route_clock.rpt``): no marker, setup +24.4 ps at SS, hold +3.7 ps at FF,
30,702 cells (3.0% SLVT), worst register clock pin slew 57.6 ps at SS (on
the TAP clock). GDS, views (``make -j 3 top-handoff``) and picture followed
in two minutes.

.. image:: ../doc/images/skew_trim_top.png

The picture is made by ``flow/scripts/gds_picture.py`` from this run's GDS
(``make top-picture``).

6. Sign-off
===========

From a clone of the branch at ef15062 whose build folder is the run's, with
the hop's sign-off folder copied in from the run of the run record "branch
lift" (the hop's database, GDS and RTL are the same files), ``signoff run
signoff/nxr_ring.toml -j 8 --record``, 44 minutes::

    SIGNOFF OPEN nxr_ring (not signed off): 27 passed; open: lvs; not applicable: frozen, antenna, rebuilt, goals, faults, record

A first start from a clone outside the project's parent folder reported
that the lock could not be compared; it was stopped after its first groups
and started again from a clone beside the project, where the lock group
passes.

=====================================  ==========================================  ================
Figure (report.json)                   Value                                       Limit
=====================================  ==========================================  ================
Setup slack, func, SS                  +24.3 ps (cluster5 inject into u_hop5;      0 or more
                                       leaf split: +10.8)
Hold slack, func and shift, FF         +3.7 ps                                     0 or more
Clock slew, TT                         42.3 ps                                     60 ps
Static IR drop                         1.32% (8.35 mV, VDD, at u_hop6); VSS 1.25%   1.6%
Power                                  272.57 mW (the hops with their own run's)
Routing, DRC                           pass, no router marker
Wells (lvs)                            2,464 n-wells without a tap at the top      tool row
                                       alone (pending as a tool fault)
Clock latency, skew (sign-off's own)   517.2 ps, 72.1 ps
Placed cells                           30,702
=====================================  ==========================================  ================

The well tool row was tried again on this GDS with signoff 1.6d: 2,464, as
before. ``runs/signoff.csv`` takes the run's figures.

7. Project checks
=================

From the branch's working tree: ``make -k -j 3 check-scan check-bist
check-four-state check-targets check-wells`` and ``make -k -j 2
check-insertion check-skew`` while sign-off ran, then ``make -k -j 5``
of the four flat runs and ``check-clock-ir`` after it, so that they read
its report and drop.

==========================  ===================================================  ==========
Check                       Result                                               Limit
==========================  ===================================================  ==========
scan shift                  22 passed, 0 failed
BIST on netlists            95 passed, 0 failed
four-state                  31 passed, 0 failed
wells, read flat            all 5,786 n-wells reach a tap
utilization, hop            45.72%                                               46%
channels, bands             10.80 um, 10.26 um                                   12 um
SLVT share                  11.05% (hop), 2.95% (top)                            25%
trunk leaves                4.7 ps (hop clock pins, late)                        15 ps
insertion                   567.4 ps, late, at ``u_loader.word[10]`` (met;       600 ps
                            leaf split 587.3)
skew                        97.1 ps (met; leaf split 117.2): late 567.4 ps at    100 ps
                            ``u_loader.word[10]``, early 470.3 ps at
                            ``u_control_pipe.g_tap[4].g_pad.g_stage[1].``
                            ``pad_access_d[31]``; the hops alone 92.1 ps
clock-buffer IR, summed     1.659% at ``clkgate_driver_u_west_out_g_lane_3``     1.6%
                            in hop 6, VDD (missed, as in leaf split): top
                            8.35 mV under u_hop6 + hop 2.10 mV; VSS 1.554%;
                            the top's own clock cells 0.96%
flat setup, SS              +5.0 ps, functional mode (met; leaf split -19.0)     0
flat hold, FF               +3.7 ps (met)                                        0
flat, shift mode            setup +2,716.8 ps (SS), hold +3.7 ps (FF)            0
==========================  ===================================================  ==========

Flat setup at SS in the functional mode is 19.3 ps below the top's own
(+24.3 ps); the trim had estimated +5.0 ps from its own changes, and the
flat run reads +5.0 ps. Flat hold at FF equals the top's own.

8. What is left
===============

The top is handed off at the trim stage. Sign-off is OPEN on the well
tool row alone, and the project's skew, insertion and flat timing checks
now meet their limits.

- **Clock-buffer IR** 1.659% summed under hop 6 (VDD) against 1.6: the
  top's drop there is 8.35 mV of the 10.45, the hop's own 2.10. The trim
  changes no supply wire, and the top's voltage file holds one worst row
  per hop, so the check sums the worst drop under a hop with the hop's
  worst clock cell. Meeting it needs a lower drop in the top's grid under
  the hops, a change to the grid stage and a rebuild from it.
- The well tool row (signoff 1.6d).
- The skew has 2.9 ps to spare, and the trim's margin of 3 ps is the only
  allowance for what the flat check sees beyond its session.
- The trim's sessions load the design, its extraction and its constraints
  with the same eight lines as the ECO rounds' scripts
  (``duplicates --change``); they are not shared, since ``top_setup.tcl``
  is a source of every stage.
