==================================
Run record: third top route
==================================

1. Run
======

The top was rebuilt from a clean checkout at commit 2af2636 on the routed
hop of the run record "hop rebuild": ``make top-groute`` (synthesis to
global route, four threads, global route and its repair on twelve) and then
``make top-route`` (detailed route, fill, extraction, twelve threads). Then
``make -j 4 top-gds top-picture top-handoff`` wrote the GDS with the hop's
layout merged in, the picture and the top's views of each corner, and the
sign-off command ran whole with ``signoff run signoff/nxr_ring.toml -j 8``.
``make checks`` ran the project's checks on the final databases of both
levels, beside the sign-off run.

Stage times: synthesis and floorplan to placement 5 minutes (02:11 to 02:16
UTC), clock tree 10, global route and repair 5, detailed route 2 hours 12
minutes, fill, extraction and reports 6.

2. Clock tree and global route
==============================

The tree stage read the routed hop's latency at SS, 217.2 to 289.3 ps, and
aimed at its middle, 253.2 ps::

    cts: trunk of 18 buffers, 1501 top sinks on 8 taps
    cts: tap 0, 2043 registers in 2 branches,  2 +  1 delay buffers, mean 585.7 ps against 576.1 ps
    cts: tap 6,  153 registers in 2 branches,  1 +  6 delay buffers, mean 588.4 ps against 574.8 ps

It inserted 2,576 hold buffers. Global route ended without overflow
(11.23% of the routing used); its repair buffered 9 nets for slew (18
buffers) and inserted 652 hold buffers. On global-route parasitics
(``groute_repair_timing.rpt``)::

    SS max                 worst     65.6  tns        0.0
    FF min                 worst     -2.3  tns      -31.3

3. Detailed route
=================

Markers after each iteration (``route.log`` and the router's
``route_drc.rpt-N.rpt``):

=========  ==========  ======================================================
Iteration  Markers     Largest kinds
=========  ==========  ======================================================
0          17,132
1          3,867       M3 short 1,262, V5 cut spacing 991, V3 cut spacing 280
2          2,989       M3 short 1,130, V5 cut spacing 710, M3 spacing 273
3          221         M3 spacing 87, M3 short 60, M2 recheck 33
4          82          M3 spacing 45, M2 recheck 14, M3 short 12
5 to 7     47, 42, 42  M3 spacing 31, M3 short 10
8          22          M3 spacing 11, M2 recheck 6
9, 10      15, 15      M3 spacing 8
11, 12     9, 9        M3 spacing 9
=========  ==========  ======================================================

No M5 rectangle-only marker appeared in any iteration, so routing the trunk
at default width on M5 removed the markers that stalled the second route.
The nine markers that remain (``route_drc.rpt``) are all M3 spacing to VSS:
eight on the scan enable net ``scan_en_buffered7392``, which has 6,191 pins,
at x = 36.1 to 36.4 um and 710.0 to 710.2 um, and one on a control pipeline
net at (66.6, 3.2) um. Those x positions are the two M7 VSS strap columns
at the ends of the row, whose via stacks down to the M1 rails leave M3
pads that the scan enable wires pass too closely.

The route stage's own report, with both corners in one session and the
hops' views (``route_timing.rpt``)::

    SS max                 worst     83.3  tns        0.0
    SS min                 worst     16.0  tns        0.0
    FF max                 worst    266.5  tns        0.0
    FF min                 worst     -5.0  tns     -210.0

``route.rpt``::

    cells                  26954
    cells_SL               486 (1.8 %)
    route_markers          9

.. image:: ../doc/images/layout.png

4. Project checks (``make checks``)
===================================

================================  =====================  ==================
Check                             Result                 Limit
================================  =====================  ==================
Scan shift, every chain           22 passed, 0 failed    no mismatch
BIST on all 16 SRAMs              95 passed, 0 failed    every SRAM passes
Four-state after reset            30 passed, 1 failed    no unknown output
Hop utilization                   48.93% (missed)        46%
Channels and south band           10.26 um               12 um
SLVT share                        hop 10.55%, top 1.80%  25%
Flat setup, func, SS / FF         +67.5 / +253.5 ps      0
Flat hold, func, SS / FF          +15.9 / -16.6 ps       0
Flat setup, shift, SS / FF        +2,715.6 / +2,827.6    0
Flat hold, shift, SS / FF         +15.9 / -16.6 ps       0
Insertion, corner pin to regs     712.5 ps (missed)      600 ps
Skew, partitions and turnarounds  207.7 ps (missed)      100 ps
Trunk leaves at the hop pins      9.3 ps                 15 ps
Clock-buffer IR, both levels      did not run            1.6%
================================  =====================  ==================

- The four-state miss is ``scan_out`` of the top, unknown in 3,827 samples
  from 15 ns on: in the routed netlist each scan output is driven by the last
  flop of its chain, which has no reset (read from the failing sample, not
  traced gate by gate). The RTL and the synthesized netlist, which have no
  chains yet, pass. The check counts the scan outputs among the outputs that
  must be known after reset.
- The FF hold misses (-16.6 ps, TNS -10,978.4 ps) are on the cluster inject
  inputs into the hops' input registers (``hold_boundary.rpt``): the ports'
  minimum input delay is 0 and the hop's clock arrives after the trunk, so
  the data path from the port needs more delay than the top's hold repair,
  which read the hop's view, gave it (-5.0 ps in the route stage's report).
- Insertion and skew are read with the 5% OCV derate: the latest register is
  in the control pipeline (712.5 ps), the earliest a loader synchronizer
  stage (504.8 ps).
- The clock-buffer IR check reads the sign-off run's voltage files, which did
  not exist yet when ``make checks`` ran beside it. Run again on that run's
  files (``make check-clock-ir``), it failed on both rails::

    FAIL clock_ir.hop_cells.VDD 2.089% (limit 1.6% = 10.08 mV) 13.16 mV: top 10.85 mV under u_hop7 + hop 2.31 mV at clkbuf_3_6__f_u_inject.g_lane[3].lane_clk
    FAIL clock_ir.hop_cells.VSS 1.916% (limit 1.6% = 10.08 mV) 12.07 mV: top 9.54 mV under u_hop1 + hop 2.53 mV at clkbuf_3_3__f_u_inject.g_lane[3].lane_clk
    FAIL clock_ir.ring_cells.VDD 1.962% (limit 1.6% = 10.08 mV) 12.36 mV at trunk_half_0 (worst of 1483 clock cells)
    FAIL clock_ir.ring_cells.VSS 1.922% (limit 1.6% = 10.08 mV) 12.11 mV at clkload1 (worst of 1483 clock cells)

5. Sign-off
===========

The first whole run (44 minutes, eight jobs) ended::

    SIGNOFF FAIL nxr_ring (not signed off): 21 passed; failed: routing, ir, drc, lvs, slack, clocks, electrical, record; not applicable: frozen, antenna, rebuilt, goals, faults

``record`` failed only because ``runs/signoff.csv`` had no row for the top.
Every other miss is listed in ``signoff/pending`` with its figure, and the
run was repeated with ``--record`` to write the top's row (section 6).

==============================  =========================  ===============
Figure (report.json)            Value                      Limit
==============================  =========================  ===============
Setup slack, func, SS           +78.2 ps                   0 or more
Hold slack, func, SS / TT / FF  +16.0 / +4.5 / -12.6 ps    0 or more
Setup slack, shift, SS          +2,715.6 ps                0 or more
Hold endpoints missed at FF     1,347 of 24,011
Clock latency at SS             609.7 ps
Clock skew                      128.9 ps
Clock slew at TT                95.2 ps                    60 ps
Static IR drop, worst rail      1.96% (12.4 mV)            1.6%
Power at SS, virus              275.0 mW (267.0 in SRAMs   and hops)
Router markers                  9                          0
DRC markers judged              85 (292 of 1,460 windows)  0
Placed cells (top)              26,954
Cells of all levels             165,360
==============================  =========================  ===============

What fails, and the cause as far as it was traced:

- ``electrical``: scan enable drives 6,183 flop SE pins (6,348 at SS) over
  one net, ``scan_en_buffered7392``, with a slew up to 570 ns. The repair
  steps of the flow left this net unbuffered; it is the same net as the M3
  markers and the router's large-net warning. The likely cause, read from
  the placement stage and not yet tried: ``repair_design`` in
  ``top_place.tcl`` runs with the functional SDC, whose case analysis holds
  scan enable at 0, so the net is a constant there and is not repaired; the
  later repairs do free scan enable, but only for timing. Releasing the case
  analysis around that ``repair_design`` should give the net a buffer tree,
  and needs the top rebuilt from placement.
- ``routing``: the nine router markers of section 3.
- ``drc``: M6.W.3 (6) and M7.W.3 (4) forbid a width that is an even
  multiple of the minimum, which is what the trunk's double-width rule
  gives; V1.S.3 (75) at the south band's lowest rows, not yet traced.
- ``lvs``: 2,376 n-wells reach no tap, around x = 666.6 um in the north part
  of the die; the rows there were not located further.
- ``slack``: FF hold on the cluster inject inputs into the hops, as in
  section 4.
- ``clocks``: 32 clock pins of the control pipeline's gathered rows see
  95.2 ps of slew at TT.
- ``ir``: 1.96% on VDD at the trunk's half buffer in the south band and
  1.92% on VSS at a tap 7 clock buffer, with the bumps at 50 um pitch.

6. Recorded run
===============

With ``signoff/pending`` in place, ``signoff run signoff/nxr_ring.toml -j 8
--record`` (45 minutes, beside the hop's recorded run) gave the same figures
and wrote the top's rows of ``runs/signoff.csv``::

    SIGNOFF OPEN nxr_ring (not signed off): 21 passed; open: routing, ir, drc, lvs, slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, goals, faults, record

The hop's rows were written again from the rebuilt hop by
``signoff run signoff/nxr_hop.toml -j 4 --record``, which ended in SIGNOFF
PASS (28 passed, record not applicable in a recording run).
