====================================
Run record: third ECO round
====================================

1. Run
======

The third ECO round ran on the second round's routed database (run record
"second ECO round", ``build/nxr_ring/round2/eco/final.odb`` and its
extraction), in two sessions:

- ``flow/scripts/top_eco_round3.tcl`` (``build/nxr_ring/round3.log``)
  swaps three trunk buffers to LVT, sets the trunk rule's M6 and M7 spacing
  to the LEF's, puts an M3 keep-out over one VSS via landing, destroys the
  wires of the two nets at sign-off's routing markers and gives them new
  guides. It writes ``build/nxr_ring/round3/eco/repaired.odb``.
- ``flow/scripts/top_eco_route.tcl`` routes it with ``round3/`` as its build
  folder (``round3_route_1.log``) and now takes off every routing
  obstruction after detailed route. The top has none of its own, so the
  first two rounds' routes are unchanged by this. Their stamps were
  rewritten and their outputs touched (``make -t``) rather than rerouted.

``make top-eco`` (twelve threads) ran the repair session in 2 minutes and
the route in 38 minutes (peak 21 GB), in one attempt. TOP_FINAL now
defaults to ``build/nxr_ring/round3/eco/final``, and sign-off's ``stage`` to
``round3/eco/final``. ``make -j 4 top-gds top-picture top-handoff``,
``signoff run signoff/nxr_ring.toml -j 8 --record`` (41 minutes) and ``make
checks`` ran on its outputs.

A first route of this round, without the trunk swaps, was stopped after 34
minutes (second iteration) when the swaps were added to the repair session.

2. Repair
=========

From ``round3.log``::

    eco: before hop clock pins at SS 422.7 423.2 401.7 401.4 404.8 403.9 403.4 403.3, spread 21.8 ps; setup SS 4.1 ps, hold FF 4.8 ps
    eco: after  hop clock pins at SS 422.7 423.2 412.7 412.4 415.2 414.3 414.1 413.9, spread 10.7 ps; setup SS 13.5 ps, hold FF 4.5 ps
    eco: trunk_rule M6 spacing 0.064 um set to 0.072 um
    eco: trunk_rule M7 spacing 0.064 um set to 0.072 um
    eco: M3 keep-out over the VSS landing at (709.834, 61.543)

- Trunk leaves. Hops 0 and 1 share ``trunk_pair_0``, which is fed last on
  the long west branch of ``trunk_half_0_clk``. ``trunk_pair_1`` to
  ``trunk_pair_3`` (hops 2 to 7) became ``BUFx12f_ASAP7_75t_L``, which has
  the footprint and pins of the SLVT cell, so no wire changed. Two other
  choices were timed in the same way on the second round's extraction
  before the session was written:

  ==========================================  ======  ========  =======
  LVT swaps                                   Spread  Setup SS  Hold FF
  ==========================================  ======  ========  =======
  none                                        21.8    +4.1      +4.8
  ``trunk_pair_1`` to ``trunk_pair_3``        10.7    +13.5     +4.5
  ``trunk_half_1``, ``trunk_pair_1``          10.7    -0.5      +2.2
  ``trunk_half_1``, all three pairs           17.0    -0.2      +2.4
  ==========================================  ======  ========  =======

  (ps, this session's STA with the hop's views; shift mode gave hold at FF
  +5.5 before and after the chosen swaps). Setup gains because hops 2 to 7
  now capture their cluster inputs later.
- M6 marker. net9369 (scan enable of the control pipeline's row 4) ran on
  M6 at y = 4.544 um, 64 nm from the 96 nm trunk wire at y = 4.672 um, for
  1.2 um. The LEF's spacing table asks 72 nm beside an M6 or M7 wire wider
  than 33 nm, and the tree stage's ``trunk_rule`` gave 64 nm, which the
  router kept to. The rule now holds 72 nm on M6 and M7.
- M3 marker. net9423 (scan enable of the east turnaround) had a VIA23 at
  (709.965, 61.605) um whose M3 stood 14 nm above the M3 of the VSS via
  stack (VIA23 and VIA34 under the east end M7 strap, rail at y = 61.56 um).
  The keep-out covers the stack's M3 and 50 nm above and below it.

3. Detailed route
=================

=========  ========
Iteration  Markers
=========  ========
0          217
1          190
2          185
3          2
4          0
=========  ========

``round3/eco/route.rpt``: 33,881 cells, 3,460 of them SLVT (10.2%),
utilization 76.4%, 0 router markers, 1 keep-out taken off. net9369 has no
M6 wire any more, and net9423 no shape over the VSS stack. The route
session's own report (``round3/eco/route_timing.rpt``)::

    SS max                 worst     13.2  tns        0.0
    FF min                 worst      4.7  tns        0.0

.. image:: ../doc/images/layout.png

4. Sign-off
===========

``signoff run signoff/nxr_ring.toml -j 8 --record`` on
``build/nxr_ring/round3/eco/final.odb`` and the GDS streamed from its DEF
ran whole in 41 minutes, with the two routing rows taken out of
``signoff/pending`` beforehand, and ended::

    SIGNOFF OPEN nxr_ring (not signed off): 27 passed; open: lvs; not applicable: frozen, antenna, rebuilt, goals, faults, record

- ``routing`` passes: 0 opens, 0 shorts and 0 rule violations on 48,686
  signal nets (``nets with a non-default rule were held to the LEF's
  spacing``).
- ``slack`` passes in both modes: setup at SS +9.5 ps (was +0.25), again at
  ``cluster4_inject_data[262]`` into ``u_hop4``, hold at FF +5.2 ps (was
  +5.3) at ``u_hop0/west_out_data[351]`` into the west turnaround.
- ``lvs`` is open on its ``tool:`` row alone. Tried again with signoff 1.6d
  on this GDS, the well check reports the same 2,376 n-wells, the hops'
  wells without the hops' taps; ``scripts/check_wells.py`` stands in
  (section 5).
- ``record``: the 14 figures were written to ``runs/signoff.csv``.

==============================  ========================  ===============
Figure (report.json)            Value                     Limit
==============================  ========================  ===============
Setup slack, func, SS           +9.5 ps                   0 or more
Hold slack, func, FF            +5.2 ps                   0 or more
Clock slew at TT                47.5 ps (0 pins over)     60 ps
Worst slew, SS                  0.293 ns (0 pins over)    0.32 ns
Ring clock latency at SS        648.9 ps
Clock skew                      102.2 ps
Router markers                  0                         0
DRC markers judged              0 (292 of 1,460 windows)  0
IR drop                         1.39% (8.77 mV)           1.6%
Placed cells (top)              33,881
Utilization                     76.4%
Wire length                     437,577 um
Power at SS, virus              278.2 mW
==============================  ========================  ===============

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
SLVT share                        hop 10.55%, top 10.21%     25%
Flat setup, func, SS / FF         -16.6 / +214.8 ps          0
Flat hold, func, SS / FF          +12.5 / -2.5 ps            0
Flat hold at the hop boundary     +1.6 ps (FF)               0
Flat setup, shift, SS             +2,733.9 ps                0
Insertion, corner pin to regs     754.3 ps (missed)          600 ps
Skew, partitions and turnarounds  190.2 ps (missed)          100 ps
Trunk leaves at the hop pins      11.1 ps                    15 ps
Clock-buffer IR, both levels      1.759% VDD (missed)        1.6%
================================  =========================  ==================

- Trunk leaves pass: hops 0 and 1 at 435.8 and 436.2 ps, hops 2 to 7 at
  425.2 to 428.1 ps (22.0 ps apart before).
- Flat setup at SS still misses on the cluster inject inputs, by 16.6 ps
  (19.8 before), at ``cluster7_inject_data[403]`` into ``u_hop7``; flat
  minus top is -26.1 ps. In the flat netlist the input delay counts from
  ``u_hop6/u_collar.expect_q[48]``, clocked at 704.1 ps (late), and the
  capturing register is clocked at 634.6 ps (early), after the spread of
  the hop's own tree (65.8 ps inside each hop), which the hop's view does
  not show.
- Flat hold at FF misses by 2.5 ps inside the hops, not at their boundary:
  the eight worst paths run from ``u_collar.ram_wdata[62]`` to
  ``u_sram_east.u_ram`` of each hop (-1.7 to -2.5 ps). The hop's own
  sign-off reads +1.7 ps for hold at FF (run record "hop rebuild"), so the
  few picoseconds that flat timing adds inside a block take it below zero.
  The second ECO round's record gave the same -2.5 ps as a boundary miss;
  its boundary report read -1.3 ps, which is now +1.6 ps.
- Insertion and skew are unchanged in kind: the latest register is
  ``u_sequencer.mem_addr[7]`` (754.3 ps), the earliest a control-pipeline
  pad stage (564.1 ps).
- Clock-buffer IR (this sign-off run's voltage files)::

    FAIL clock_ir.hop_cells.VDD 1.759% (limit 1.6% = 10.08 mV) 11.08 mV: top 8.77 mV under u_hop6 + hop 2.31 mV at clkbuf_3_6__f_u_inject.g_lane[3].lane_clk
    FAIL clock_ir.hop_cells.VSS 1.697% (limit 1.6% = 10.08 mV) 10.69 mV: top 8.16 mV under u_hop2 + hop 2.53 mV at clkbuf_3_3__f_u_inject.g_lane[3].lane_clk
    PASS clock_ir.ring_cells.VDD 0.982% (limit 1.6% = 10.08 mV) 6.19 mV at trunk_half_1 (worst of 1468 clock cells)

6. Still open
=============

- The well check's ``tool:`` row: sign-off counts the hops' n-wells
  without the hops' taps.
- Insertion (754.3 ps) and skew (190.2 ps) need the hops' trees and the
  trunk rebuilt shorter. The hop's tree is 283 ps and 61.6 ps against the
  plan's 230 and 25 (run record "hop rebuild").
- Flat setup at SS (-16.6 ps, cluster inject inputs) and flat hold at FF
  (-2.5 ps, collar to SRAM inside the hops).
- Clock-buffer IR summed over both levels (1.759%) and the hop's
  utilization (48.9%).
- The tree stage's ``trunk_rule`` still gives 64 nm on M6 and M7. This round
  sets the LEF's 72 nm on the routed database only; ``top_cts.tcl`` takes
  the same value at the next rebuild of the top.
- The keep-out and the two nets of this round are named by their place on
  this database. A rebuild that routes differently stops the round with an
  error instead of rerouting the wrong nets.
- ``top_eco_round2.tcl`` still repeats the reroute half of ``top_eco.tcl``,
  and the resizer in both rounds timed the nets that it made by wire load
  (EST-0027).
