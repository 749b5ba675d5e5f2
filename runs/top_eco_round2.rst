====================================
Run record: second ECO round
====================================

1. Run
======

The second ECO round ran on the Vt stage's database of the run record "ECO
stage" (``build/nxr_ring/eco_vt/final.odb`` and its extraction), in two
sessions:

- ``flow/scripts/top_eco_round2.tcl`` (``build/nxr_ring/round2.log``)
  repairs on that extraction at SS and FF and writes
  ``build/nxr_ring/round2/eco/repaired.odb``. As in the first round, cells
  whose master changed only in Vt keep their place, and the wires of the
  nets whose pins changed, of the nets in the first round's marker report
  and of every net of and beside a new, moved or changed cell are destroyed
  and given new guides by incremental global route.
- ``flow/scripts/top_eco_route.tcl`` routes it with ``round2/`` as its build
  folder (``round2_route_N.log``); the Makefile's retry on DRT-1231 is shared
  by both rounds.

``make top-eco`` (twelve threads) ran the repair session in 1.5 minutes and
the route in 69 minutes (peak 33.5 GB), in one attempt. TOP_FINAL now
defaults to ``build/nxr_ring/round2/eco/final``, and sign-off's ``stage`` to
``round2/eco/final``. ``make -j 4 top-gds top-picture top-handoff``,
``signoff run signoff/nxr_ring.toml -j 8 --record`` (41 minutes) and ``make
checks`` ran on its outputs.

After the run, the comment above ``set_wire_rc -clock`` in
``top_eco_round2.tcl`` was corrected (section 5); the script that ran
differed from the committed one in that comment only.

Earlier runs of the repair session stopped before writing a database:

- A first version also took delay cells out of the trunk taps of the two
  late hops; it stopped because the hops' clock pins are driven by the
  trunk's pair buffers, with no delay chain on their path (section 6).
- ``insert_buffer`` found none of the load pins given by name (RSZ-3015), so
  the split buffer is now made in the database.
- ``remove_buffers`` on the hold cells used as repeaters stopped the
  incremental global router (GRT-0703), so they are now swapped to buffers
  in place.

One session with a hold margin of 8 ps found 146 hold endpoints and would
have rerouted 3,941 nets; it was not routed. A routed run was thrown away
(section 4).

2. Repair
=========

From ``round2.log``::

    eco: 1 nets with router markers: net9436
    eco: clkbuf_3_2_0_gated_clk_7_far drives 1 of its registers from (576.2, 8.2)
    eco: clkbuf_3_6_0_gated_clk_7_far drives 2 of its registers from (580.9, 9.0)
    eco: 2 leaf clock buffers split
    eco: 144 hold cells used as repeaters are buffers again
    eco: 162 cells changed master, 162 of them to another cell
    eco: 264 cells new, moved or changed, 51 of them moved
    eco: 2683 nets to reroute

- The leaves ``clkbuf_3_6_0_gated_clk_7`` and ``clkbuf_3_2_0_gated_clk_7``
  each drive registers beside them and ``row_hop[21]`` to ``row_hop[23]``
  about 110 um west. Those three registers now have a buffer of their own,
  half-way to them, on the leaf's net. Sign-off of the Vt stage counted 3 of
  6,141 clock pins over 60 ps at TT, the worst at ``row_hop[22]``; on that
  database the three registers had 102.4, 102.4 and 72.3 ps at SS.
- The 144 ``HB1xp67`` cells that the first round's ``repair_design`` used as
  repeaters became ``BUFx2`` of the same Vt. ``repair_design``, with the
  hold cells barred, then found 71 slew violations at its 20% margin,
  resized 18 cells and added 79 buffers on 58 nets.
- Setup repair at a margin of 3 ps found nothing to do. Hold repair at a
  margin of 5 ps added 21 hold buffers to 21 endpoints; no endpoint needed
  the delay cell of the fallback.
- On the Vt stage's extraction, new nets timed by wire load (EST-0027), the
  session's worst slacks were SS setup +3.8 ps and FF hold +5.1 ps.

3. Detailed route
=================

The one attempt needed no instance freed (``round2_route_1.log``):

=========  ==============
Iteration  Markers
=========  ==============
0          9,644
1          906
2          732
3 to 6     99, 31, 30, 30
7 to 13    1
=========  ==============

The marker left (``round2/eco/route_drc.rpt``) is M3 spacing between VSS and
net9423 at (709.96, 61.58) um, beside the via stack of the east end M7
strap, where the first round left its one marker at another row. The route
session's own report (``round2/eco/route_timing.rpt``)::

    SS max                 worst      4.1  tns        0.0
    FF min                 worst      4.8  tns        0.0

``round2/eco/route.rpt``: 33,881 cells, 3,463 of them SLVT (10.2%),
utilization 76.4%, 1 router marker.

.. image:: ../doc/images/layout.png

4. The routed run that was thrown away
======================================

The first routed run of this round also split the leaf
``clkbuf_leaf_5_trunk_tap_0_clk``, whose far load was the clock pin of the
clock gate ``u_sequencer.u_access_gate.u_icg``. The new stage (26 ps at FF)
came before every register behind that gate, and the routed database missed
hold at FF by 8.2 ps at 3 endpoints, on the loader's paths into the
sequencer (``u_loader.word[57]`` to ``u_sequencer.mem_wdata[57]``), where the
repair session had read +5.1 ps. Its router also left one marker, at the
same place as the kept run's. The rule now leaves clock gates on their leaf.
Sign-off's clock slew check counts 6,141 pins, as many as the top has
registers, and with the gate left on its leaf it counts none over the
limit (section 5).

5. Sign-off
===========

``signoff run signoff/nxr_ring.toml -j 8 --record`` on
``build/nxr_ring/round2/eco/final.odb`` and the GDS streamed from its DEF ran
whole in 41 minutes and ended::

    SIGNOFF FAIL nxr_ring (not signed off): 23 passed; failed: routing, slack, clocks, electrical; open: lvs; not applicable: frozen, antenna, rebuilt, goals, faults, record

- ``slack``, ``clocks`` and ``electrical`` failed only because nothing failed
  any more under their pending rows (hold at FF in both modes, clock slew at
  TT in both modes, slew). Those five rows were removed.
- Setup at SS is +0.25 ps (cluster inject input ``cluster4_inject_data[262]``
  to ``u_hop4``), hold at FF +5.3 ps (``u_hop0/west_out_data[408]`` into the
  west turnaround), in both modes.
- Clock slew at TT is 47.5 ps at worst, 0 of 6,141 pins over 60 ps (93.6 ps
  at 3 pins before).
- Slew: 0 pins over 0.32 ns in any mode or corner; the worst is 0.293 ns at
  SS at a west turnaround SI pin (103 pins up to 0.534 ns before).
- ``routing`` failed on two markers. The M3 one of section 3 was pending
  under its rule. The other is new: M6 spacing between net9369 and the
  trunk's wide wire ``trunk_half_0_clk`` at (265.56, 4.59) um; the router's
  own report does not have it, and sign-off notes that it holds nets with a
  non-default rule to the LEF's spacing. Both are now pending rows.
- ``lvs``: the well check counts 2,376 untapped n-wells, the hops' wells
  without the hops' taps; tried again with signoff 1.6d on this GDS and
  unchanged, so the row stays a tool fault, with ``scripts/check_wells.py``
  standing in (it passes, section 6).
- ``drc`` passed: no judged marker in 292 of the 1,460 windows. ``ir``
  passed: 1.39% (8.78 mV).
- ``record``: the 14 figures were written to ``runs/signoff.csv``.

With the five rows removed and the M6 row added, ``signoff run
signoff/nxr_ring.toml -j 8 --only slack,clocks,electrical,routing --out ...``
ran on the same database in 27 minutes and ended::

    SIGNOFF PARTIAL nxr_ring (not signed off): 3 passed; open: routing; not run: ...

``slack``, ``clocks`` and ``electrical`` pass with no pending row, and
``routing`` is open on its two pending rows.

==============================  ========================  ===============
Figure (report.json)            Value                     Limit
==============================  ========================  ===============
Setup slack, func, SS           +0.25 ps                  0 or more
Hold slack, func, FF            +5.3 ps                   0 or more
Clock slew at TT                47.5 ps (0 pins over)     60 ps
Worst slew, SS                  0.293 ns (0 pins over)    0.32 ns
Ring clock latency at SS        648.9 ps
Clock skew                      101.6 ps
Router markers                  2                         0
DRC markers judged              0 (292 of 1,460 windows)  0
IR drop                         1.39% (8.78 mV)           1.6%
Placed cells (top)              33,881
Utilization                     76.4%
Wire length                     437,566 um
Power at SS, virus              278.3 mW
==============================  ========================  ===============

6. Project checks (``make checks``)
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
SLVT share                        hop 10.55%, top 10.22%     25%
Flat setup, func, SS / FF         -19.8 / +216.2 ps          0
Flat hold, func, SS / FF          +12.0 / -2.5 ps            0
Flat setup, shift, SS             +2,733.9 ps                0
Flat hold, shift, FF              -2.5 ps                    0
Insertion, corner pin to regs     754.3 ps (missed)          600 ps
Skew, partitions and turnarounds  189.6 ps (missed)          100 ps
Trunk leaves at the hop pins      22.0 ps (missed)           15 ps
Clock-buffer IR, both levels      1.759% VDD (missed)        1.6%
================================  =========================  ==================

- Flat timing: setup at SS misses on the cluster inject inputs, as before
  (-17.7 ps on the Vt stage's database). Hold at FF misses by 2.5 ps; the
  boundary report reads -1.3 ps, where the top alone, with the hop's view,
  reads +5.3 ps. The -2.5 ps paths lie inside the hops, from the collar to
  the east SRAM (found in the run record "third ECO round").
- The checks ran while sign-off's report was being rewritten, so the flat
  runs first compared with the route stage's report. Run again on their
  own afterwards (``make -j 4 flat-SS-func flat-FF-func flat-SS-shift
  flat-FF-shift``, 3 minutes, the same slacks), they compared with this
  sign-off run: flat minus top is -20.1 ps for setup at SS in the
  functional mode and -7.8 ps for hold at FF in both modes.
- Insertion and skew are unchanged in kind: the latest register is
  ``u_sequencer.mem_addr[7]`` (754.3 ps), the earliest a control-pipeline
  pad stage (564.7 ps).
- The trunk's leaves (22.0 ps) were not touched in this round. Hops 0 and 1
  share ``trunk_pair_0``, whose input comes 15.7 ps at SS after that of the
  other pair buffers: the west branch of ``trunk_half_0_clk`` also reaches
  the delay chain of ``trunk_tap_0`` at x = 78 um. No delay chain lies on
  the hops' own path, so nothing can be taken out there; the trunk's taps
  have to be rebuilt.
- Clock-buffer IR (this sign-off run's voltage files)::

    FAIL clock_ir.hop_cells.VDD 1.759% (limit 1.6% = 10.08 mV) 11.08 mV: top 8.78 mV under u_hop6 + hop 2.31 mV at clkbuf_3_6__f_u_inject.g_lane[3].lane_clk
    FAIL clock_ir.hop_cells.VSS 1.697% (limit 1.6% = 10.08 mV) 10.69 mV: top 8.16 mV under u_hop2 + hop 2.53 mV at clkbuf_3_3__f_u_inject.g_lane[3].lane_clk
    PASS clock_ir.ring_cells.VDD 0.983% (limit 1.6% = 10.08 mV) 6.19 mV at trunk_half_1 (worst of 1468 clock cells)

7. Still open
=============

- The two router markers: the M3 one at the east end strap's via stack,
  where every top route since the fourth has left one or more, and the M6
  one beside the trunk's wide wire.
- Insertion (754.3 ps), skew (189.6 ps) and the trunk leaves (22.0 ps) need
  the trunk and the hops' trees rebuilt shorter.
- Flat setup at SS (-19.8 ps) and flat hold at FF (-2.5 ps) at the hop
  boundary.
- Clock-buffer IR summed over both levels (1.759%), the hop's utilization
  (48.9%) and its tree targets.
- In both rounds the resizer timed the nets that it made by wire load
  (EST-0027): the repair session's slack does not see their wires.
- ``top_eco_round2.tcl`` repeats the reroute half of ``top_eco.tcl`` (the
  neighbour search, the destroyed wires and the guide check), as
  ``duplicates`` reports. Merging them changes the first round's script and
  so reruns it with its 1.5-hour route; that is left to the next rebuild of
  the top, which reruns it anyway.
