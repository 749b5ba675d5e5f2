==================================
Run record: hop rebuild
==================================

1. Run
======

The hop was rebuilt from a clean checkout at commit 2af2636 on a new build
folder, ``make hop-gds hop-views hop-picture`` with eight threads, and then
signed off with ``signoff run signoff/nxr_hop.toml -j 8``. The GDS step
first stopped on its stamp, which reads the technology file before any rule
had made it; the make files now make that file first (commit 5f435e2), and
the rest of the build was unchanged.

Stage times: synthesis 1 minute, floorplan to placement 4, clock tree 2,
global route 3, detailed route 39 (eight threads), views about 5 each. The
sign-off run took 11 minutes 24 seconds.

This build is not the one of the run record "hop sign-off", whose databases
were made before the stage stamps existed. Its figures below replace that
record's in the README; the routed hop of this run is the one that the top of
the run record "third top route" is built on.

2. Route
========

Detailed route (``route.log``)::

    Iteration   0      1      2      3     4    5   6   7   8
    Markers     15015  3958   3636   247   28   2   1   1   0

The route stage's report (``route.rpt``)::

    cells                  29671
    cells_SL               3131 (10.6 %)
    utilization            48.9 %
    SS max                 worst     24.6  tns        0.0
    FF min                 worst      1.7  tns        0.0

3. Sign-off
===========

The verdict line::

    SIGNOFF PASS nxr_hop: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

============================  =====================  ========================
Figure (report.json)          Value                  Limit or target
============================  =====================  ========================
Setup slack, func, SS         +33.4 ps               0 or more
Hold slack, func, SS / FF     +21.8 / +1.7 ps        0 or more
Setup slack, shift, SS        +4,630.2 ps            0 or more
Clock latency at SS           283.1 ps               230 ps (plan)
Clock skew at SS              61.6 ps                25 ps (plan)
Port skew                     35.1 ps
Worst clock slew              57.5 ps
Static IR drop, worst rail    0.42% (2.6 mV)         0.6%
Power at SS, virus            33.4 mW
DRC violations                0 (36 of 144 windows)
Placed cells                  29,671
Utilization                   48.9%                  46% (plan)
Throughput                    448 bits per cycle     384
============================  =====================  ========================

The views' clock reports, one corner a session (``views/*_clock.rpt``):

======  ==================  ========
Corner  Latency (ps)        Skew
======  ==================  ========
SS      217.2 to 289.3      72.1 ps
FF      136.7 to 179.2      42.5 ps
======  ==================  ========

.. image:: ../doc/images/hop_layout.png

4. Open
=======

Sign-off passes, but the plan's tree targets are missed by more than in the
earlier build: latency 283 ps against 230 and skew 61.6 ps against 25. The
FF hold slack of +1.7 ps leaves less than the 4 to 6 ps that a block loses in
flat timing at the top. Utilization is 48.9% against 46%.

A probe was stopped and not kept: views written from the hop's clock-tree
database with estimated parasitics gave a latency of 267.8 to 335.5 ps at SS,
about 50 ps over the routed hop's, so the top was not built on them.
