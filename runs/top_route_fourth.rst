==================================
Run record: fourth top route
==================================

1. Run
======

The top was rebuilt from its floorplan on the routed hop of the run record
"hop rebuild", at commit 8045568, with the fixes that the third top route
called for:

- ``top_place.tcl`` and ``top_groute.tcl`` free scan enable and test mode of
  the functional case analysis before ``repair_design``, so that their nets
  are repaired like any other;
- ``top_cts.tcl`` gives the trunk three times the minimum width on M6 and M7
  (the deck forbids an even multiple, M6.W.3 and M7.W.3) and moves a leaf
  clock buffer that stands more than 30 um from one of its registers to
  their middle;
- ``top_groute.tcl`` repairs the hold of the cluster inject inputs with their
  minimum input delay 40 ps earlier than the SDC's, against the optimism of
  global-route estimates that the third route showed;
- ``top_pdn.tcl`` runs the rails on M1 and M2 joined along their length, as
  in the hop, with the stacks to M7 from the M2 rail;
- ``top_setup.tcl`` places as many bumps as leave no edge more than half a
  pitch from one: 15 x 4, in place of 14 x 3;
- ``top_scan_chains.tcl`` gates each scan output with test mode behind its
  port buffer.

``make top-groute`` (floorplan to global route; placement and tree on four
threads, global route and repair on twelve) took 48 minutes, 30 of them in
hold repair on global-route parasitics. ``make top-route`` (detailed route,
fill, extraction, twelve threads) took 1 hour 41 minutes. Then
``make -j 4 top-gds top-picture top-handoff`` and
``signoff run signoff/nxr_ring.toml -j 8`` (51 minutes), with
``make checks`` beside it.

2. Placement, tree and global route
===================================

Placement buffered 45 nets for slew (79 buffers), scan enable among them.
The tree stage moved four leaf buffers to their registers::

    cts: leaf clkbuf_3_1__f_trunk_tap_7_clk_regs moved from (706.4, 25.5) to (631.1, 9.4), 12 sinks up to 98.1 um away
    cts: leaf clkbuf_3_5__f_trunk_tap_7_clk_regs moved from (704.4, 86.9) to (653.4, 9.2), 10 sinks up to 136.3 um away

With the wider trunk, the hops' clock pins came at about 320 ps at SS on
placement estimates (405 ps in the third route), and the taps were delayed to
572.6 to 577.2 ps. The tree stage inserted 5,242 hold buffers (2,576 in the
third route).

Global route ended without overflow (11.76% of the routing used). Its repair
buffered 9 nets for slew and found 4,289 hold endpoints with the cluster
inputs' earlier minimum delay, and added about 4,500 hold buffers (29,025
cells after the tree, 33,553 after the repair). The stage's report, with both
corners in one session (``groute_repair_timing.rpt``)::

    SS max                 worst    -31.1  tns   -30507.2
    FF min                 worst      7.9  tns        0.0

Read in a session with the SS corner alone, as sign-off reads it, the worst
setup slack on the same database was -2.3 ps, on cluster inject inputs.

3. Detailed route
=================

=========  ==========
Iteration  Markers
=========  ==========
0          16,576
1          4,305
2          3,262
3          225
4          61
5 to 7     42, 32, 32
8 to 10    13, 10, 10
11 to 15   down to 7
=========  ==========

The seven markers left (``route_drc.rpt``) are M3 spacing to VSS or VDD: five
beside the via stacks of the end M7 straps (x = 36.4 and 709.9 um), on four
nets of the scan enable tree, one on a gated clock net in the south band at
(87.4, 4.6) um, and one M2 recheck. The route stage's report, both corners
in one session (``route_timing.rpt``)::

    SS max                 worst     -1.7  tns       -2.3
    FF min                 worst     -8.8  tns      -46.3

``route.rpt``: 33,615 cells, 488 of them SLVT (1.5%), 7 router markers.

.. image:: ../doc/images/layout.png

4. Project checks (``make checks``)
===================================

================================  =====================  ==================
Check                             Result                 Limit
================================  =====================  ==================
Scan shift, every chain           22 passed, 0 failed    no mismatch
BIST on all 16 SRAMs              95 passed, 0 failed    every SRAM passes
Four-state after reset            31 passed, 0 failed    no unknown output
Well taps, top GDS read flat      5,582 of 5,582 wells   every well tapped
Hop utilization                   48.93% (missed)        46%
Channels and bands                10.80 / 10.26 um       12 um
SLVT share                        hop 10.55%, top 1.45%  25%
Flat setup, func, SS / FF         -65.4 / +190.5 ps      0
Flat hold, func, SS / FF          +21.8 / -4.5 ps        0
Flat setup, shift, SS / FF        +2,734.1 / +2,834.2    0
Insertion, corner pin to regs     744.8 ps (missed)      600 ps
Skew, partitions and turnarounds  185.9 ps (missed)      100 ps
Trunk leaves at the hop pins      18.6 ps (missed)       15 ps
Clock-buffer IR, both levels      1.757% VDD (missed)    1.6%
================================  =====================  ==================

- The scan outputs are now known after reset: the four-state check passes on
  the final netlists of both levels, where the third route had one miss.
- The flat setup miss is on the cluster inject inputs, as at sign-off
  (section 5); flat timing reads it 35 ps worse than the hop's view does.
- Insertion and skew: the latest register is
  ``u_control_pipe.g_gather[6].east_rdata[45]`` (744.8 ps with the 5% OCV
  derate), clocked by a leaf buffer that the tree stage did not move because
  it also drives one of the builder's dummy loads (section 5); the earliest
  is a loader synchronizer stage (558.9 ps).
- The trunk's leaves: hops 0 to 3 at 410.5 to 416.8 ps, hops 4 to 7 at
  427.4 to 429.1 ps, so the two routed halves of the trunk differ by about
  15 ps.
- Clock-buffer IR was read from the voltage files of the sign-off IR run
  with the new bump sources (section 5), on the route stage's database::

    FAIL clock_ir.hop_cells.VDD 1.757% (limit 1.6% = 10.08 mV) 11.07 mV: top 8.76 mV under u_hop6 + hop 2.31 mV at clkbuf_3_6__f_u_inject.g_lane[3].lane_clk
    FAIL clock_ir.hop_cells.VSS 1.693% (limit 1.6% = 10.08 mV) 10.67 mV: top 8.14 mV under u_hop2 + hop 2.53 mV at clkbuf_3_3__f_u_inject.g_lane[3].lane_clk
    PASS clock_ir.ring_cells.VDD 1.001% (limit 1.6% = 10.08 mV) 6.31 mV at trunk_half_1 (worst of 1466 clock cells)
    PASS clock_ir.ring_cells.VSS 0.909% (limit 1.6% = 10.08 mV) 5.72 mV at clkbuf_0_trunk_tap_5_clk_regs (worst of 1466 clock cells)

5. Sign-off
===========

The whole run read the route stage's database (``build/nxr_ring/final.odb``,
before the ECO stage of section 6 existed) and ended::

    SIGNOFF FAIL nxr_ring (not signed off): 21 passed; failed: ir, drc, slack, record; open: routing, lvs, clocks, electrical; not applicable: frozen, antenna, rebuilt, goals, faults

- ``drc`` failed only on three pending rows under which nothing failed any
  more: M6.W.3, M7.W.3 and V1.S.3 are gone from the 292 windows that the
  deck ran on. The rows were removed.
- ``ir`` ran with the old bump sources, since ``signoff/nxr_ring.bumps.toml``
  had not been made again from the new grid (``top-signoff`` now makes it
  first): VDD 1.73% at hop 7, VSS within the limit. With the new sources
  (``signoff run signoff/nxr_ring.toml --only ir``, 450 points a rail) both
  rails pass, so the IR rows were removed too.
- ``slack``: setup at SS -30.6 ps, 1,394 of 24,019 endpoints, on the cluster
  inject inputs, each of which carries two HB4 hold buffers (116 ps each at
  SS) from the extra hold margin of global route; hold at FF -4.5 ps on 5
  control-pipeline register-to-register paths. The cluster inputs' hold
  misses of the third route (-12.6 ps, 1,347 endpoints) are gone.
- ``record`` failed on the cell area, setup slack and wire length, which
  ``runs/signoff.csv`` holds from the third route; this run was not recorded.
- ``routing``: 5 M3 spacing markers (section 3).
- ``lvs``: the well check reports 2,376 untapped n-wells. They are the hops'
  wells: read flat with the hops' layout, every one of the 5,582 n-wells of
  the top's GDS touches a tap (``scripts/check_wells.py``), while none of the
  2,560 hop n-wells touches a tap placed at the top level. The check counts
  the hops' wells but not the hops' taps, and the row is pending as a tool
  fault with the project's check standing in.
- ``clocks``: 200.2 ps of slew at TT at 29 clock pins, on leaf nets that also
  drive a dummy load of the tree builder (``clkload*``), which the tree
  stage's leaf move passed over.
- ``electrical``: scan enable is buffered now (it had 570 ns of slew); 232
  pins at SS are over 0.32 ns, up to 0.446 ns, on the turnarounds' QN to SI
  nets.

==============================  ========================  ===============
Figure (report.json)            Value                     Limit
==============================  ========================  ===============
Setup slack, func, SS           -30.6 ps                  0 or more
Hold slack, func, FF            -4.5 ps (5 endpoints)     0 or more
Clock slew at TT                200.2 ps (29 pins)        60 ps
Router markers                  5                         0
DRC markers judged              0 (292 of 1,460 windows)  0
Placed cells (top)              33,615
Utilization                     76.3%
Wire length                     437,048 um
Power at SS, virus              276.6 mW
==============================  ========================  ===============

6. ECO stage
============

An ECO stage on the routed database (``flow/scripts/top_eco.tcl``,
``make top-eco``, twelve threads) was written from these misses. It reads
``final.odb`` with the route stage's extraction at SS and FF and writes to
``build/nxr_ring/eco/``. Its first run placed the cells that repair sized up
over their locked neighbours (DPL-0033), and the stage was changed to free
them; the second was stopped by hand to add the leaf move and the trunk-half
swap. The third moved 10 leaf buffers (``eco.log``)::

    eco: leaf clkbuf_3_3__f_trunk_tap_7_clk_regs and 1 dummy loads moved to (639.9, 9.0), 11 registers up to 132.0 um away
    eco: 19 clock cells moved to their registers
    eco: trunk halves at SS, hops 0 to 3 400.6 ps, hops 4 to 7 415.1 ps
    eco: trunk_half_0 now BUFx16f_ASAP7_75t_L; hops 0 to 3 414.1 ps, hops 4 to 7 415.1 ps

``repair_design`` buffered 130 nets for slew (157 buffers, 66 cells
resized); setup repair swapped the Vt of 2,493 cells and took the worst setup slack
from -30.8 to +2.3 ps (on the route stage's extraction, new nets estimated); hold repair added 7 buffers. With 2,559 cells of a
new master and 52 moved, 427 nets were rerouted. Detailed route stopped
after 50 minutes, in its third iteration (5,620 and then 773 markers), with
DRT-1231: the SI pin of ``u_control_pipe.hop_slot_start[6]``, beside cells
that the repair moved or resized, had no access point. No ECO database was written, so the
GDS, views, sign-off and project checks still read the route stage's
outputs; ``TOP_FINAL`` in the make files and ``-D stage=eco/final`` in the
sign-off command select the ECO's once it ends. Destroying the wires of the
nets beside every moved or resized cell as well is the next change to try.

The stage was then split into a repair session and a route session that is
tried again on such a pin; its run on this database, which is now the
hand-off, is the run record "ECO stage".
