==================================
Run record: ECO stage
==================================

1. Run
======

The ECO stage ran on the routed top of the run record "fourth top route"
(``build/nxr_ring/final.odb`` and its extraction), with the scripts of commit eecebd3, in two
sessions:

- ``flow/scripts/top_eco.tcl`` (``build/nxr_ring/eco.log``) repairs on the
  route stage's extraction at SS and FF and writes
  ``build/nxr_ring/eco/repaired.odb``. Cells whose master changed only in
  Vt keep their place; the wires of the nets whose pins changed, of the nets
  that the route stage's marker report names and of every net of the cells
  beside a new, moved or resized cell (0.5 um across, one row up and down)
  are destroyed and given new guides by incremental global route.
- ``flow/scripts/top_eco_route.tcl`` (``eco_route_N.log``) routes that
  database, fills, extracts and writes ``build/nxr_ring/eco/final.*``. The
  Makefile runs it again when detailed route stops on a pin without an
  access point (DRT-1231), with the wires of the nets of that instance and
  of the cells within 2 um of it destroyed as well, three attempts at most.

``make top-eco`` (twelve threads): the repair session took 2 minutes, the
first route attempt 39 minutes, the second 1 hour 32 minutes. The GDS, views
and a whole sign-off of that database followed (section 6). Then the Vt stage
of section 4 (commit e23b40a, 4 minutes) was added behind it; ``make -j 4
top-gds top-picture top-handoff`` (TOP_FINAL now defaults to
``build/nxr_ring/eco_vt/final``), ``signoff run signoff/nxr_ring.toml -j 8
--record`` and ``make checks`` ran on its outputs.

2. Repair
=========

From ``eco.log``::

    eco: leaf clkbuf_3_3__f_trunk_tap_7_clk_regs and 1 dummy loads moved to (639.9, 9.0), 11 registers up to 132.0 um away
    eco: 19 clock cells moved to their registers
    eco: trunk halves at SS, hops 0 to 3 400.6 ps, hops 4 to 7 415.1 ps
    eco: trunk_half_0 now BUFx16f_ASAP7_75t_L; hops 0 to 3 414.1 ps, hops 4 to 7 415.1 ps
    eco: 2559 cells changed master, 66 of them to another width
    eco: 248 cells new, moved or resized, 52 of them moved
    eco: 2499 nets to reroute

``repair_design`` buffered 130 nets (157 buffers, 66 cells resized). Setup
repair swapped the Vt of 2,493 cells and took the worst setup slack from
-30.8 to +2.3 ps on the route stage's extraction (new nets on estimates);
hold repair added 7 buffers (worst hold -0.3 to +4.6 ps). Every rerouted net
with two pins or more had guides.

3. Detailed route
=================

The first attempt stopped in its third iteration (9,153 and then 1,102
markers) with DRT-1231 on the SI pin of
``u_control_pipe.hop_slot_start[6]``, as the stage's earlier run had. That
cell had not changed; ``pin_access`` alone, on the same database, gave each
of its pins an access point, and no pin of the design was left without one.
The second attempt destroyed the wires of 29 more nets around that cell and
ended:

=========  ==========
Iteration  Markers
=========  ==========
0          9,258
1          1,098
2          973
3 to 5     82, 24, 17
6 to 13    down to 1
=========  ==========

The marker left (``eco/route_drc.rpt``) is M3 spacing between VSS and
net9436 at (710.03, 120.93) um, beside the via stack of the east end M7
strap, where the route stage left four. The route session's own report
(``eco/route_timing.rpt``, both corners in one session)::

    SS max                 worst     -2.1  tns       -2.1
    FF min                 worst     -8.3  tns       -9.2

``eco/route.rpt``: 33,779 cells, 2,980 of them SLVT (8.8%), utilization
76.4%, 1 router marker.

.. image:: ../doc/images/layout.png

4. Vt stage
===========

The sign-off of the ECO stage's database (``-D stage=eco/final``, section 6)
missed setup at SS by 5.7 ps at 110 cluster inject inputs, where the flow's
own extraction read -2.1 ps. A Vt stage was added behind the ECO stage
(``flow/scripts/top_eco_vt.tcl`` and ``top_eco_vt_apply.tcl``, part of
``make top-eco``, writing ``build/nxr_ring/eco_vt/``): the resizer swaps
cells to a faster flavour with 8 ps of margin, and no cell moves and no
wire changes. Two of its runs were thrown away:

- The first made the swaps in the resizer's own session. The resizer
  destroys the wires of every net of a cell that it swaps while the global
  router's incremental state is open (without that state it crashed in
  ``GlobalRouter::addDirtyNet``), and the database had 916 nets without
  wires; sign-off's ``parasitics`` and ``lvs opens`` failed on them. That
  sign-off run was stopped. The stage now writes the swaps to
  ``eco_vt/swaps.txt`` and makes them in a session of its own without router
  or resizer, which fails if any net that joins two pins has no wire.
- In the second, 457 of the 458 swaps replaced a hold buffer
  ``HB4xp67_ASAP7_75t_R`` by ``BUFx4_ASAP7_75t_SL``, which the resizer counts
  as a flavour of it, though their pins differ (the output pin of
  ``BUFx4`` spans x = 0.145 to 0.357 um, that of ``HB4xp67`` 0.31 to 0.36 um).
  Hold buffers are now left alone, and the stage fails on any swap that
  changes the cell.

The third run (``eco_vt.log``, ``eco_vt_apply.log``) swapped 458 input port
buffers from ``BUFx2_ASAP7_75t_L`` to ``BUFx2_ASAP7_75t_SL``; every net kept
its wire. On the ECO stage's extraction, which the stage copies::

    SS max                 worst      3.8  tns        0.0
    FF min                 worst     -8.3  tns       -9.2

The margin of 8 ps was not reached at 20 endpoints (RSZ-0062).

5. Project checks (``make checks``)
===================================

================================  =========================  ==================
Check                             Result                     Limit
================================  =========================  ==================
Scan shift, every chain           22 passed, 0 failed        no mismatch
BIST on all 16 SRAMs              95 passed, 0 failed        every SRAM passes
Four-state after reset            31 passed, 0 failed        no unknown output
Well taps, top GDS read flat      5,582 of 5,582 wells       every well tapped
Hop utilization                   48.93% (missed)            46%
Channels and bands                10.80 / 10.26 um           12 um
SLVT share                        hop 10.55%, top 10.18%     25%
Flat setup, func, SS / FF         -17.7 / +217.3 ps          0
Flat hold, func, SS / FF          +13.1 / -8.3 ps            0
Flat setup, shift, SS / FF        +2,733.9 / +2,834.1 ps     0
Insertion, corner pin to regs     755.6 ps (missed)          600 ps
Skew, partitions and turnarounds  191.2 ps (missed)          100 ps
Trunk leaves at the hop pins      21.8 ps (missed)           15 ps
Clock-buffer IR, both levels      1.759% VDD (missed)        1.6%
================================  =========================  ==================

- The checks read the Vt stage's outputs. Flat setup at SS was -65.4 ps in
  the fourth top route, -22.1 ps on the ECO stage's database and is -17.7 ps
  on the Vt stage's, on the cluster inject inputs; flat timing reads it
  17.9 ps worse than the top's own run with the hop's view (+0.2 ps). Hold
  at FF is -8.3 ps in both. One hop boundary path misses hold at FF by
  0.3 ps in flat timing.
- Insertion: the latest register is ``u_sequencer.mem_addr[7]`` (755.6 ps
  with the 5% OCV derate), the earliest a control-pipeline pad stage
  (564.3 ps). The hops' own trees add about 300 ps to the trunk's 415 to
  436 ps at their clock pins.
- The trunk's leaves: hops 0 and 1 at 435.6 and 436.1 ps, hops 2 to 7 at
  414.4 to 417.8 ps. The east half came 11 ps earlier than in the fourth top
  route and the LVT flavour slowed the west half, most at its far end.
- Clock-buffer IR (the voltage files of this sign-off run)::

    FAIL clock_ir.hop_cells.VDD 1.759% (limit 1.6% = 10.08 mV) 11.08 mV: top 8.77 mV under u_hop6 + hop 2.31 mV at clkbuf_3_6__f_u_inject.g_lane[3].lane_clk
    FAIL clock_ir.hop_cells.VSS 1.697% (limit 1.6% = 10.08 mV) 10.69 mV: top 8.16 mV under u_hop2 + hop 2.53 mV at clkbuf_3_3__f_u_inject.g_lane[3].lane_clk
    PASS clock_ir.ring_cells.VDD 0.983% (limit 1.6% = 10.08 mV) 6.19 mV at trunk_half_1 (worst of 1466 clock cells)

6. Sign-off
===========

The ECO stage's database
------------------------

``signoff run signoff/nxr_ring.toml -j 8 --record`` on
``build/nxr_ring/eco/final.odb``, before the Vt stage, ran whole in 51
minutes and ended::

    SIGNOFF OPEN nxr_ring (not signed off): 23 passed; open: routing, lvs, slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, goals, faults, record

Setup at SS was -5.7 ps at 110 of 24,019 endpoints, on the cluster inject
inputs (``cluster4_inject_data[262]`` to ``u_hop4``); the other figures are
those below.

The Vt stage's database
-----------------------

``signoff run signoff/nxr_ring.toml -j 8 --record`` on
``build/nxr_ring/eco_vt/final.odb`` and the GDS streamed from its DEF ran
whole in about 46 minutes and ended::

    SIGNOFF FAIL nxr_ring (not signed off): 23 passed; failed: slack; open: routing, lvs, clocks, electrical; not applicable: frozen, antenna, rebuilt, goals, faults, record

- ``slack`` failed only because nothing failed any more under the pending
  row for setup at SS: setup at SS is +0.2 ps. The row was removed, and
  ``signoff run signoff/nxr_ring.toml --only slack --out ...`` then gave
  ``open: slack``, on the hold rows alone. Hold at FF is -8.3 ps at 3 of
  24,011 endpoints, control pipeline register to register
  (``g_gather[1].east_rdata[39]`` to ``g_gather[0].east_rdata[39]``), in
  both modes; the capture leaf ``clkbuf_leaf_7_trunk_tap_0_clk_regs`` comes
  133 ps after the launch tree at FF, and the data cells are already RVT.
- ``clocks``: 93.6 ps of slew at TT at 3 of 6,141 clock pins (200.2 ps at 29
  in the fourth top route); see section 7.
- ``electrical``: 103 pins over 0.32 ns at SS and 2 at TT, none at FF
  (232, 2 and 17 before), up to 0.534 ns at a turnaround's SI pin driven by
  the ECO's buffer ``wire19480``.
- ``routing``: the one M3 marker of section 3.
- ``lvs``: the well check counts 2,376 untapped n-wells, the hops' wells
  without the hops' taps, as in the fourth top route; tried again with
  signoff 1.6d and unchanged. The row stays a tool fault, with
  ``scripts/check_wells.py`` standing in (it passes, section 5).
- ``drc`` passed: no judged marker in 292 of the 1,460 windows. ``ir``
  passed: 1.39% (8.77 mV) at the 450 bump points of each rail.
- ``record``: the 14 figures were written to ``runs/signoff.csv``.

==============================  ========================  ===============
Figure (report.json)            Value                     Limit
==============================  ========================  ===============
Setup slack, func, SS           +0.2 ps                   0 or more
Hold slack, func, FF            -8.3 ps (3 endpoints)     0 or more
Clock slew at TT                93.6 ps (3 pins)          60 ps
Ring clock latency at SS        649.3 ps
Clock skew                      103.2 ps
Router markers                  1                         0
DRC markers judged              0 (292 of 1,460 windows)  0
IR drop                         1.39% (8.77 mV)           1.6%
Placed cells (top)              33,779
Utilization                     76.4%
Wire length                     437,784 um
Power at SS, virus              278.2 mW
==============================  ========================  ===============

7. Still open
=============

- The leaf ``clkbuf_3_6_0_gated_clk_7`` drives nine registers near x = 660 um
  and two (``row_hop[21]``, ``row_hop[22]``) near x = 525 um. The ECO moved it
  to the middle of all eleven, at x = 636 um, 110 um from the two, whose clock
  pins have 93.6 ps of slew at TT. A leaf whose registers lie in two groups
  needs a second buffer, not a move.
- The trunk halves were judged on the route stage's extraction of the
  trunk: the LVT swap of ``trunk_half_0`` was to bring hops 0 to 3 within
  1 ps of hops 4 to 7, but on the final extraction hops 0 and 1 are 20 ps
  after the others (trunk leaves 21.8 ps, limit 15).
- ``top_eco.tcl`` frees the hold buffers (``HB*xp67``) of the dont-use list
  before ``repair_design`` rather than before hold repair, so
  ``repair_design`` used them as wire repeaters: ``wire19480`` is an
  ``HB1xp67`` that drives 74 um of wire to a west turnaround's SI pin with
  0.534 ns of slew at SS. It also saw the nets that it made without
  parasitics (EST-0027, wire load).
- The first route attempt costs 39 minutes in every rebuild: the stage only
  learns the pin that stops it from that attempt's log.
- Hold at FF (-8.3 ps) needs a delay cell on the data path and a reroute;
  no Vt swap can slow those cells further.
- Insertion (755.6 ps) and skew (191.2 ps) come from the trunk (415 to
  436 ps at the hop pins) and the hops' own trees (about 300 ps). Both have
  to be rebuilt shorter; no ECO on this database can meet the 600 ps.
