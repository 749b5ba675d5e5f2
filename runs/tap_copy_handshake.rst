===============================
Run record: TAP copy handshake
===============================

1. Cause and fix
================

The ring marked the end of a BIST only by changing ``result_toggle``, and
the TAP copied the snapshot when its synchronized toggle differed from its
value one TCK edge earlier. The toggle carries only the parity of the ends,
so two BISTs that ended while TCK was stopped left no change to see, and
the copy kept the older result. After Test-Logic-Reset, two BISTs from AHB
with TCK stopped and six idle cycles, the capture read DONE 0, PASS 0,
FAIL 0 where the last BIST had passed.

An acknowledge alone does not mend it within the count of interface 4.3.
If the ring holds the snapshot until the TAP acknowledges it, the first
copy after a stop is the older result, and the newest needs a second round
trip (7 rising edges). The TAP must therefore copy from a sample taken
after TCK runs again, and the ring must keep the snapshot still around any
such sample.

- ``nxr_ring_bist`` keeps the snapshot with no reset, loaded only at the end
  of a BIST. ``result_valid`` falls two ring cycles before the load and
  rises two cycles after it, and a ring reset clears it.
- ``result_request`` changes when ``result_valid`` rises, but only once its
  previous change has come back as ``result_ack`` through a two-flop
  synchronizer. An end that finds a change not yet acknowledged is kept
  pending, and the request changes again when the acknowledge arrives.
- ``nxr_ring_tap`` samples the request, the valid flag and all 17 snapshot
  bits at one TCK edge, each through its own two-flop synchronizer. A sample
  whose request differs from ``result_ack`` and whose valid flag is high is
  copied and acknowledged. In Test-Logic-Reset the acknowledge takes the
  synchronized request and the copy is cleared, as before.

Every path from the ring to the TAP is bounded to one ring period (SDC of
both modes), inside the two-cycle margin of the valid flag, so a sample
with the flag high holds one whole result. The toggle was the only event
that reached another domain as a change alone; the loader's and the TAP's
requests are levels with a four-phase or edge-detected handshake, and
ring ready and the refusal are levels.

The crossing waivers list the request, the valid flag, the acknowledge and
the snapshot bits as synchronizers, and the snapshot's qualified entry is
gone. The scan stitch of the top now moves the last flop that is not a
synchronizer's first stage to the end of a chain (the TAP chain has 21 such
stages now), where it swapped only the last two flops before.

2. Bench and function checks
============================

``tap_bist_survives_reset`` now ends with BISTs from AHB under a stopped
TCK: Test-Logic-Reset and a capture that must read DONE 0, PASS 0, FAIL 0,
TCK stopped in Run-Test/Idle at 0 or at 1, one, two or three BISTs, each
polled to IDLE with STATUS 0x18, then TCK restarted and the BIST register
captured at the ninth rising edge after the restart, and again. Two ends
are run once more at each level with the capture at the fifth edge. The
bench was built from the specification by a writer other than the RTL's.

On the RTL before the mend (1e3218b) every case with two ends fails, at
both levels and at both capture edges, and those with one or three pass::

    TCK stopped at 0 over 2 BIST ends, capture at rising edge 9 after the restart: DONE 0 PASS 0 FAIL 0000, an older result than the last BIST's DONE 1 PASS 1 FAIL 0000
    TCK stopped at 1 over 2 BIST ends, capture at rising edge 5 after the restart: DONE 0 PASS 0 FAIL 0000, an older result than the last BIST's DONE 1 PASS 1 FAIL 0000

On the mended RTL all 12 runs pass (``signoff run signoff/nxr_ring.toml
--only lock,design,bench``); the folded run grew from 62 to 110 us of
simulated time.

``make function-ring`` at 7c9ad5f passed lock, design, bench, mutants and
coverage: mutants 26 of 30 and 18 of 20, lines 98.6% and branches 94.0%,
29.8 s of RTL simulation (``rtl_simulation_s``). The six survivors are those
of the run record "ring reset crossings"; none lies in the new logic. The
four-state check of the ring's RTL passed, 21 passed, 0 failed.
``scripts/bist_netlist.sh`` on the synthesized top with the final hop
netlists passed, 95 of 95 (BIST from AHB and from the TAP).

3. Top
======

The top was rebuilt from synthesis on the mended RTL and the hop of the run
record "ring reset crossings", whose build folder survived on this machine
(its stamps matched, so the hop did not run again): ``make
TOP_ROUTE_THREADS=12 top-handoff top-picture`` from a clone at 9f03513,
started at 05:40. The stages that ended before this record was written:

=====================  ========  ==================================================
Stage                  Minutes   Result (its report)
=====================  ========  ==================================================
Synthesis, floorplan   1         14,296 cells (14,185 before the mend)
Scan, grid, placement  11        22,466 cells, 6,159 scan flops, 24 non-scan
Tree stage             31        setup +22.9 ps at SS (``cts_timing.rpt``)
Global route, repair   27        no overflow, setup -4.0 ps at SS, hold -3.2 ps at FF
Route stage            195       detailed route 185 minutes, 9 markers, peak 42.2 GB
ECO repair             10        263 cells changed, 2,612 nets to reroute
=====================  ========  ==================================================

The detailed route took about three times as long as in the run record "trunk on
M6" (58 minutes), with the same iteration count and a similar marker
profile; its late iterations ran 7 to 9 minutes each at up to 42 GB::

    Iteration  0      1     2     3    4   5   6   7   8   9   10  11  12  13  14  15  16
    Markers    13750  4197  3325  272  65  58  35  34  34  11  10  10  9   9   9   9   9

The route stage's extraction (``route_timing.rpt``) gives setup +3.1 ps at
SS and hold +0.8 ps at FF, with hold -7.6 ps at SS on the east turnaround's
lane registers. The ECO stage's repair took hold at SS to +4.4 ps with 26
hold buffers and setup to +6.3 ps (``eco_repaired_timing.rpt``) and set 180
of the 407 leaves' flavours; tap 0's leaves stay 9.7 to 67.6 ps late
against their target (``repair.rpt``), which the clock round is there to
balance.

The ECO stage's reroute took two attempts. The first (10:14 to 11:21)
stopped at 60% of detailed route with ``DRT-1231``: the SE pin of the scan
flop ``u_control_pipe.g_gather[0].east_fail[10]`` had no access point. The
route script then named that instance, took off the wires of its 6 nets and
routed again; the second attempt (11:21 to 13:11, 12 threads, peak 19.2 GB)
ended with 0 markers (``eco_route_2.log``)::

    eco route: 1 instances named, wires of 6 more nets destroyed
    eco route: 0 markers after detailed route
    eco route: 9 keep-outs taken off

The run was stopped in the clock round's repair. It was started again at
15:15 from a clone at 6bc82c8, the same command (no flow input differs from
9f03513, so every stamp matched), and went on from the clock round:

=====================  ========  ==================================================
Round                  Minutes   Result (its report)
=====================  ========  ==================================================
Clock round, repair    9         144 clock buffers added, 1,949 nets to reroute
Clock round, route     131       1 marker; setup -10.5 ps at SS, hold -3.0 ps at FF
Touchup round, repair  6         163 masters changed, 713 nets to reroute; setup +6.6 ps, hold +4.4 ps
Touchup round, route   110       1 marker; setup +6.7 ps at SS, hold +2.8 ps at FF
Finish round, repair   5         23 masters changed, 210 nets to reroute
Finish round, route    81        1 marker; setup +6.7 ps at SS, hold +3.6 ps at FF
=====================  ========  ==================================================

The clock round (``clock/eco/repair.rpt``) lifted both of tap 0's branches
onto the tap's net (53.7 and 129.7 ps) and moved two of its gate feeds ahead
of the tap, and split two clock nets whose far pins saw more than 60 ps of
slew at SS (101.0 and 92.8 ps). Tap 0's 128 leaves came 10.1 to 66.7 ps
after its target of 544.0 ps before that round; after the touchup round
its 72 buffer leaves are 3.8 to 61.2 ps from it, and the leaves of the other
taps lie within -7.3 and +29.9 ps (``finish.log``). The clock round's route
gives 1 marker and the worst clock pin slew 54.8 ps
(``clock/eco/route.rpt``), with insertion 446.0 to 587.0 ps over the ring
clock's registers (``clock/eco/route_clock.rpt``).

Each round's route took 81 to 131 minutes, where those of the run record
"leaf split" took 43 to 46. The first two iterations of detailed route take
about 30 minutes each even for 713 nets (``touchup_route_1.log``: 34 and 33
minutes), and the load average stayed between 5 and 9 on twelve threads.
The route stage was about three times slower than before as well; the
cause was not looked into, and the logs of the earlier runs are not on
this machine to compare iteration by iteration. The
marker of each round is a metal spacing on M3 beside a VSS landing at the
south edge or at a channel, which the next round covers with a keep-out
and routes again, as in the run records "branch lift" and "leaf split"::

    clock round:   M3 Metal Spacing, net9278 and VSS at (253.30, 2.18)
    touchup round: M3 Metal Spacing, net9215 and VSS at (36.36, 136.10)
    finish round:  M3 Metal Spacing, net9218 and VSS at (36.40, 171.69)

The finish round is the last round that routes more than the trim stage's
own nets, so its marker is still in the layout that the trim stage reads;
in the run record "branch lift" the finish round had ended with none. The trim stage had started (21:00) and the grid stage,
the GDS, the views and the picture had not run when this record was
written.

4. Sign-off
===========

The hop, unchanged since the run record "ring reset crossings", was signed
off again at b550448 with the rebuilt hop's build folder (``signoff run
signoff/nxr_hop.toml -j 3 --record``, 54 minutes): SIGNOFF PASS, 28
passed, with the same 15 figures in ``runs/signoff.csv`` as before::

    SIGNOFF PASS nxr_hop: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Two groups ran on the touchup round's database (``signoff run
signoff/nxr_ring.toml --only clocks,electrical -D
stage=touchup/eco/final``, 75 minutes beside the finish round's route)::

    PASS  electrical   13 of 13 items passed, 504 s
    PASS  clocks       22 of 22 items passed, 4524 s

The whole sign-off has not run on this top, and ``make checks``
has not run on it. These groups ran on its earlier stages, each into a
folder of its own:

- ``--early build/nxr_ring/synth.v``: lock, constrained, exceptions and sdc
  pass, 4 groups (placement not applicable to a netlist).
- ``--only crossings -D stage=place``: 8 of 8 items, with the new entries::

      pass synchroniser/u_ahb_slave.request: 9 crossings
      pass synchroniser/u_bist.result_pass: 17 crossings
      pass unlisted/func: 0 crossings with no [[crossing]] entry

- ``--only gatesim -D stage=cts``: all 12 runs on the synthesized and
  tree-stage netlists from random and all-ones starts, 24 of 24 items, the
  stopped-TCK cases among them.

CI (``bash .ci/run`` on a clean clone of 6bc82c8 with an empty HOME) passed
in 17 minutes.

5. Not run and open
===================

- Every BIST of the bench passes, so an older whole result looks the same
  as the newest, and the only wrong copy that the new cases can show is the
  cleared one or a value that is no result. A mix of two results can't be
  shown either: zero-delay simulation does not exercise the per-bit
  synchronizers or the valid flag's margin, which rest on the crossings
  group and the SDC bound.
- The finish round left one M3 spacing marker at a VSS landing
  (``net9218`` at (36.40, 171.69)), which no later stage routes again as
  the flow stands.
- The top's layout is not finished: the trim and grid stages, the GDS, the views, the top's sign-off, ``make checks``
  and the well tool row have not run on it. The hand-off stays that of the
  run record "grid straps", made with the RTL before the mend.
- Tap 0's leaves stay up to 61.2 ps after its target after the touchup
  round; whether the trim stage brings
  the skew across partitions within its 100 ps on this top is not known.
- TCK is stopped only in Run-Test/Idle, and the BIST ends fall well after
  the stop and well before the restart. No sweep places an end within the
  last edges before a stop, and no stop falls in Shift-DR or Pause-DR.
