==================================
Run record: hop tree rebuild
==================================

1. Run
======

The hop was rebuilt from its floorplan on a new build folder seeded with the
synthesized netlist of the run record "hop rebuild" (the stage stamps kept
synthesis, whose inputs had not changed): ``make hop-views hop-gds`` with
eight threads, 31 minutes, then ``make hop-picture`` and sign-off. Stage
times: floorplan to placement 3 minutes, clock tree 2, global and detailed
route 25 (eight threads), the three views 2 in all. Three
changes went in together, each against a miss of that record:

- **Core size.** ``hop_floorplan.tcl`` sizes the core with a growth of 1.32
  instead of 1.2. The routed hop of the run record "hop rebuild" grew its
  cells from 3,423 to 4,386 um2 (1.28) and missed the 46% utilization at
  48.9%. The core is now 71.712 x 179.28 um (was 69.12 x 172.80) and the die
  76.032 x 183.60 um.
- **Clock tree.** ``hop_cts.tcl`` keeps the builder's tree of the ungated
  registers and rebuilds the rest. Trials at the tree stage, on the earlier
  placement, found that the builder never clusters a gated net, so each gate
  drove a three-level H-tree of 100 to 125 ps, and that its delay buffers gave
  the 44 gates three to five stages to reach them, which was most of the
  skew. The script now takes the delay buffers out, puts the gates in groups
  of at most eight within 15 um under one buffer each (gates within 40 um of
  the pin through a chain of four buffers instead of the root), gives each
  gate one driver beside it and a leaf buffer for every 16 or so of its
  registers, and puts a buffer at the clock pin. The clock buffers are SLVT,
  against the plan's LVT, which took about 25 ps off the latency in the
  trials.
- **Hold margin.** Global-route repair takes 14 ps of hold margin (was 8),
  since the routed hop kept only +1.7 ps of the 8 and flat timing at the top
  took about 4 ps more (run record "third ECO round").

2. Route
========

Detailed route (``route.log``)::

    Iteration   0      1      2      3     4    5
    Markers     13345  3517   3366   180   27   0

The route stage's report (``route.rpt``, ``route_timing.rpt``)::

    die                    76.032 x 183.600 um
    cells                  29431
    cells_SL               3398 (11.5 %)
    cell_area              4329.0 um2
    utilization            45.0 %
    SS max                 worst     54.4  tns        0.0
    FF min                 worst      4.5  tns        0.0

The tree has 337 clock buffers (592 before) and 44 gates.

3. Sign-off
===========

``signoff run signoff/nxr_hop.toml -j 3 --record`` (19 minutes 15
seconds, beside the top's ECO route). The verdict line::

    SIGNOFF PASS nxr_hop: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The record group is not applicable because ``--record`` writes this run's
figures into ``runs/signoff.csv``.

============================  ====================  ========================
Figure (report.json)          Value                 Limit or target
============================  ====================  ========================
Setup slack, func, SS         +59.2 ps (was +33.4)  0 or more
Hold slack, func, SS / FF     +14.3 / +1.1 ps       0 or more
Clock latency at SS           208.9 ps (was 283.1)  230 ps (plan)
Clock skew at SS              43.2 ps (was 61.6)    25 ps (plan)
Port skew                     26.3 ps
Worst clock slew              55.4 ps
Static IR drop, worst rail    0.34% (2.1 mV)        0.6%
Power at SS, virus            32.3 mW (was 33.4)
DRC violations                0
Placed cells                  29,431
Utilization                   45.0% (was 48.9%)     46%
Throughput                    448 bits per cycle    384
============================  ====================  ========================

The views' clock reports, one corner a session (``views/*_clock.rpt``),
rising edge; the earliest pin is an SRAM clock pin at both corners:

======  ==================  ========
Corner  Latency (ps)        Skew
======  ==================  ========
SS      162.9 to 223.2      60.2 ps
FF      113.3 to 156.4      43.1 ps
======  ==================  ========

.. image:: ../doc/images/hop_layout.png

4. Open
=======

- The tree meets the plan's 230 ps latency at SS (208.9 ps) but not its
  25 ps skew (43.2 ps).
- Hold at FF is +1.1 ps at sign-off, on the inject inputs against the
  SDC's reference register, not more than before, although global route
  repaired to 14 ps. The routed hop's own report reads +4.5 ps there.
- The hop's clock report gives the SRAM clock pins as the earliest pins. The
  top's tree stage takes the middle of that report's range as the hop's
  latency (193.1 ps), which is below the middle of the registers alone.
