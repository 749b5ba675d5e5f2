============================
Run record: top clock tree
============================

1. Run
======

The top's clock tree stage (``flow/scripts/top_cts.tcl``) ran on the placed
top, rebuilt from floorplan with the routed hop's views, with four threads:
the ring clock trunk built by the stage itself, the builder's trees below the
eight taps and of the fabric and TAP clocks, the delay of each tap's branches
and of each tap to the hop latency, then setup and hold repair at SS and FF.
The stage ran seven times. The first three stopped or were stopped on faults
of the stage (an escaped net name, the builder's long-wire repair on the
trunk, dont-touch nets), and the table below compares the trunk of the third
run with that of the seventh, which wrote ``cts.odb``.

2. Trunk
========

The estimates after placement give these arrivals at SS.

============================  ===========================  ===========================
Figure                        LVT trunk, taps on pairs     SLVT trunk, taps on halves
============================  ===========================  ===========================
Trunk buffers                 18 (two added by repair)     18
Hop clock pins                339.3 to 365.8 ps            about 318 to 322 ps
Halves apart                  24 ps (repair on one side)   within 3 ps
Tap means against target      598.7 to 649.0 ps            575.5 to 594.2 ps
Hold endpoints before repair  6,024 (FF)                   2,236 (FF)
Hold buffers                  6,370 (run stopped)          5,451
============================  ===========================  ===========================

With LVT buffers each trunk stage took about 54 ps at SS (38 ps of buffer, 16
ps of wire), so the trunk is built from SLVT buffers, and the builder's
long-wire repair is left out so that it cannot buffer one half of the trunk.
The builder does not balance a tap's gated branch (a gate and three buffers
deep) against its ungated one, which left about 115 ps between neighbouring
control pipeline flops, so each branch is now delayed to the latest.

3. Results
==========

The stage reports give these figures of the seventh run.

===========================  ===================  ========================
Figure                       Top tree             Limit or plan
===========================  ===================  ========================
Cells                        29,186
Clock buffers, clock gates   961, 65
Ring latency at SS           477.0 to 644.5 ps    600 ps (with the hop)
Ring skew at SS              167.5 ps             100 ps
Worst clock pin slew         103.8 ps
Setup slack SS, FF           +62.5, +278.1 ps     0 or more
Hold slack SS, FF            +16.1, +5.8 ps       0 or more
Hold buffers                 5,451
===========================  ===================  ========================

The hold repair log::

    [INFO RSZ-0046] Found 5565 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 5451 hold buffers.

4. Diagnosis
============

The tap means are matched, but the registers inside a tap still spread over
about 170 ps. The latest registers (``u_control_pipe.row_hop``) sit behind a
clock gate whose tree the builder made three buffers deep, and the earliest
are the ungated pad stages of the control pipeline. The estimated latency
(644.5 ps) is over the 600 ps limit and the skew (167.5 ps) over 100 ps
before routing. Most hold repair is on the cluster inject ports (about 1,600
endpoints at FF), whose minimum input delay counts from the top's mean
register arrival, and on the control pipeline between gated and ungated
flops.

The next run must build each tap's gated trees to the same depth as its
ungated tree (or give the gates a tree of their own per row) and match the
taps at FF as well as at SS. That is open.

5. Rebuild on the new floorplan
===============================

After the floorplan stage laid the top's M6 tracks on the hops' grid (run
record "first top route"), ``make top-cts`` rebuilt floorplan, scan, grid,
placement (7 minutes) and this stage (40 minutes, four threads). The tap
report, the 29,186 cells and the 5,451 hold buffers came out as in the
seventh run above.

Read one corner at a time (SS only, estimates after placement), the top's
ring registers arrive between 540.9 and 644.5 ps, while the same registers
read 477.0 to 644.5 ps in ``cts_clock.rpt``, which the stage writes with both
corners loaded. The late end is four gates with 64 to 76 registers each
(``u_control_pipe.g_row[7]``, ``u_sequencer.u_access_gate`` and lanes 0 and
4 of the west turnaround's first stage), a buffer level deeper than the other
gates; the early end is two registers of tap 0 (the loader's request
synchroniser and one pad stage) at 541 ps.

6. Leaf trim, tried and not kept
================================

A trim of the leaves in a scratch session on this stage's tree database
(before repair) moved late gates and leaf buffers up their own path, towards
the tap, and put delay buffers in front of early leaves, to bring each leaf
within 12 ps of its tap's target. It made the spread worse: moved pins loaded
the nets above them, tap 0 reached 709 ps and the spread 452 to 708 ps once
the new buffers were legalised, and the trim took 8 to 13 minutes. It was
not kept. Bringing the late gates level needs the builder to give each gate
a tree of equal depth, which is open.
