==================================
Run record: second top route
==================================

1. Run
======

``make top-cts`` rebuilt the top from its floorplan, with the M6 tracks laid
on the hops' grid (run record "first top route"), and ``make top-route`` then
ran the route stage as it stood in commit 0eab900 (global route, repair,
detailed route, fill) with twelve threads. Placement took 7 minutes and the
tree stage 40; the tree's figures are those of the run record "top clock
tree" (section 5). Detailed route was stopped by hand in its eighth
iteration, after it had stalled at about 130 markers for three iterations, so
this run left a global-route database (``groute.odb``) and no routed one.

2. Global route and repair
==========================

Global route ended without overflow after four extra iterations (2 minutes
9 seconds)::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2             1466915        130806            8.92%             0 /  0 /  0
    M3             1354570        246849           18.22%             0 /  0 /  0
    M4             1181166        178053           15.07%             0 /  0 /  0
    M5              971622         80712            8.31%             0 /  0 /  0
    M6              920485         95558           10.38%             0 /  0 /  0
    M7              723204         14702            2.03%             0 /  0 /  0
    Total          6617962        746680           11.28%             0 /  0 /  0

The repair on global-route parasitics buffered 6 nets for slew (12 buffers),
found no setup violation and inserted 728 hold buffers on 719 endpoints. Its
report (``groute_repair_timing.rpt``)::

    SS max                 worst     27.7  tns        0.0
    SS min                 worst     16.7  tns        0.0
    FF max                 worst    248.3  tns        0.0
    FF min                 worst      8.0  tns        0.0

3. Detailed route
=================

No pin-access warning (``DRT-0419``) was raised this time, against more than
a thousand in the first route.

=========  ==========  ========  =====================================================
Iteration  Markers     Minutes   Largest kinds at its end
=========  ==========  ========  =====================================================
0          18,696      31        M3 short 2,451, M2 recheck 2,854, V5 cut spacing 1,523
1          4,082       44        M3 short 1,349, V5 cut spacing 1,000, M3 spacing 291
2          3,411       28        M3 short 1,258, V5 cut spacing 718, M3 spacing 294
3          373         20        M5 rectangle-only 123, M3 short 81, M3 spacing 75
4          209         15        M5 rectangle-only 90, M3 spacing 49, M2 recheck 26
5          130         13        M5 rectangle-only 81, M3 spacing 34, M3 short 11
6          134         about 13  (stopped in iteration 7 at 126)
=========  ==========  ========  =====================================================

4. Diagnosis
============

The M5 markers are of the deck's rectangle-only rule (``RECTONLY``), which
every routing layer carries. The only nets with a wide M5 rule are the ten
trunk nets that still carry ``trunk_rule`` (48 nm on M5; the builder's own
rules keep 24 nm there), and the hops' clock pins are 24 nm wide M5 shapes,
so a wide M5 wire that meets a pin or jogs leaves a shape that is not a
rectangle. That is the likely cause, read from the rules and not from the
markers' positions, which this run did not report. These markers did not
fall between iterations 5 and 7.

The remaining M3 markers were not located, because the router writes its
marker report only at the end. The cells of the top crowd the 10.8 um south
band: counted in 20 um bins, cells cover up to 62% of the band under hops 0
to 3 (the control pipeline's pad stages and most of the 5,451 hold buffers of
the tree stage), while the north band holds at most 15%.

5. Changes for the next run
===========================

- Global route and repair are now a stage of their own
  (``flow/scripts/top_groute.tcl``, ``make top-groute``), so a change to
  detailed routing restarts from ``groute.odb``. This run's ``groute.odb``
  was written by the same commands, and its stamp was written from the new
  script rather than rebuilding it.
- The route stage sets the trunk rule's M5 width to the layer's default,
  keeping double spacing there and double width on M6 and M7, as the plan
  has it.
- The router writes a marker report after every iteration
  (``-drc_report_iter_step 1``) and stops after 12 iterations; markers that
  remain go on to fill, GDS and sign-off's DRC.

6. Third route, from the same global route
==========================================

The route stage with the changes above (``make top-route``, twelve threads)
ran from this run's ``groute.odb``. After iteration 0 (33 minutes) it had
18,342 markers, against 18,696 in the second route, and none of them M5
rectangle-only markers (281 after iteration 0 of the second route, 123 after
its iteration 3); five M6 rectangle-only markers remain. So the trunk's wide
M5 rule was the source of those markers.

The third route did not finish: its machine was replaced during its second
iteration, and every build file was lost with it. The top was then rebuilt
from the committed files and routed with the same stage (run record "third
top route").
