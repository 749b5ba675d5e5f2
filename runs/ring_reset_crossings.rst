================================
Run record: ring reset crossings
================================

1. Cause and fix
================

Three registers of the top were cleared by the ring reset while another
clock domain could still be copying them.

- The loader loads ``response_rdata`` and ``response_error`` in the edge
  that raises ``ack``. The internal ring reset cleared the response and
  ``ack`` in one edge, but the fabric side's two-flop synchronizer still
  showed ``ack`` high for up to two fab_clk edges, so the slave copied the
  cleared response in S_ACK and ended S_DRAIN with OKAY. A window read of
  0xF594 in IDLE cut 27 to 31 ring cycles after its address phase answered
  OKAY with 0x0000_0000 after 14 wait states, a STEP read cut 5 cycles after
  it answered OKAY with 0, and window accesses refused in RUN and cut 6 to 8
  cycles after them answered OKAY (a write answered OKAY that was never
  done). The response registers now keep no reset.
- The BIST result snapshot, ``result_done`` and the done toggle were all
  cleared by the ring reset at any time, and the TAP used ``result_done`` in
  its copy enable without a synchronizer. A ring reset within the setup and
  hold of the TAP's copy edge could leave some copy flops with the result and
  others cleared (DONE 1 with PASS 0 and FAIL 0). The snapshot now keeps no
  reset and is loaded only at the end of a BIST. ``result_done`` is set in
  that edge and the toggle changes two cycles later; a ring reset clears
  ``result_done`` at once and the toggle only after ``result_done`` has been
  low for two cycles. The TAP synchronizes ``result_done`` through its own
  two flops and copies on a toggle change with it high. STATUS and
  BIST_FAIL still read 0 after a ring reset, because the loader gates the
  pass and fail flags with ``result_done``.
- The sequencer's ``tap_refused`` level was cleared by the ring reset as well
  as by the request's fall. The TAP samples it through its synchronizer up
  to three TCK cycles late, so a ring reset soon after a refusal could clear
  it before the TAP saw it. Only the request's fall clears it now.

No other register that a ring reset clears is read by another domain except
through a synchronizer of its own as a single level (``ack``, ring ready),
which the handshakes already expect to fall with the reset.

The sign-off waivers of these crossings (``signoff/nxr_ring.toml``) give the
reasons that now hold. ``result_done`` is in the synchronizer list, in place
of the "other" entry whose reason was false, and the ``tap_trst_n`` entry
gives why a release close to a TCK edge is safe, in place of a TCK stop that
IEEE 1149.1 does not require.

The hop's port budgets did not add up to the period. With 480 ps outside a
ring port and 28 ps of uncertainty, a hop was allowed 429.5 ps on its own
side, and two neighbours with the channel and the skew needed 919 ps of the
909.5 ps. Both modes' SDC and the hop's sign-off configuration now set
489.5 ps outside each ring port and, in shift, 5,972 ps outside each scan
port, which leave each hop exactly its 420 ps (4,000 ps in shift). The
cluster and south port budgets already added up and are unchanged.

2. What ran
===========

On a new machine, with the build folder empty, from commit ae31293 (the
budgets) onwards:

- Hop: ``make HOP_THREADS=8 hop-gds hop-views hop-picture``, synthesis to
  views, 2 hours 14 minutes: the route stage 66 minutes and the ECO stage
  33 minutes, of which its hold route took 23 (31 minutes of route and 26 of
  ECO sessions in the run record "hop leaf flavours"; testbench builds
  shared the machine here).
- Hop sign-off: ``signoff run signoff/nxr_hop.toml -j 8 --record`` from a
  clone at ae31293 whose build folder is the run's, 21 minutes.
- Hop project checks on the final databases: ``scripts/scan_shift.sh
  nxr_hop``, ``scripts/four_state.sh nxr_hop`` on the final netlist and
  ``scripts/check_floorplan.tcl`` on ``final.odb``.
- Bench: ``signoff run signoff/nxr_ring.toml --only bench`` on the RTL before
  and after the mend (section 4).

3. Hop
======

The hop's flow is unchanged; it reads the new SDC from synthesis on. The
final extraction's worst setup path is a ring input with the new 489.5 ps
outside the port (``final_timing.rpt``)::

    Startpoint: west_in_valid[6] (input port clocked by ring_clk)
    Endpoint: u_west_in.g_lane[6].u_gate.u_icg
                          489.5  733.1 v input external delay
                                  27.9   slack (MET)

The ECO stage took the leaves from 26.5 to 11.1 ps apart at SS
(``eco_2.log``)::

    eco: flavour pass 1, target 243.0 ps (means 10.1 ps apart at best), sinks 237.9 to 249.0 ps at SS, 11.1 ps apart

Sign-off::

    SIGNOFF PASS nxr_hop: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

==============================  ====================  =====================
Figure (report.json)            hop leaf flavours     This run
==============================  ====================  =====================
Setup slack, SS                 +42.5 ps              +28.5 ps
Hold slack, FF                  +11.2 ps              +13.9 ps
Clock latency, skew             227.3 ps, 21.3 ps     226.1 ps, 18.7 ps
Port skew                       11.9 ps               12.0 ps
Clock slew                      29.7 ps               28.9 ps
IR drop                         0.334% (2.10 mV)      0.335% (2.11 mV)
Power                           32.91 mW              32.80 mW
Cell area                       4,417.3 um2           4,416.2 um2
Utilization                     45.7%                 45.7%
Shift setup, SS                 not recorded          +3,636 ps
==============================  ====================  =====================

The 14 ps of setup that the hop gave up is the budget's 9.5 ps on the ring
ports and the spread of a new placement. ``runs/signoff.csv`` holds the
hop's rows of this run. The project checks on the hop's final databases
pass: scan shift 9 passed, 0 failed (8 chains of 517 or 518 flops and the
chain count), four-state 10 passed, 0 failed, and the floorplan check
17 passed, 0 failed.

.. image:: ../doc/images/ring_reset_crossings_hop.png

The picture is the hop's GDS of this run (``make hop-picture``).

4. Top to global route
======================

The top was built from synthesis on the changed RTL and the rebuilt hop as
far as global route, to see the change through placement before a whole
run: ``make TOP_ROUTE_THREADS=12 top-groute`` from a clone at cf91a4e whose
build folder is the run's, 1 hour 17 minutes (synthesis and floorplan
1 minute, scan, grid and placement 13, the tree stage 36, global route and
its repair 27). Later commits change only comments of the top's SDC, so a
``make`` of them redoes these stages.

- Synthesis: 14,185 cells (14,193 in the last recorded top synthesis), the
  difference being the resets taken off the response and the snapshot.
- Tree stage (``cts.log``): leaves of the eight taps from 527.3 to 592.5 ps
  against targets of 539.2 to 541.1 ps; setup -17.1 ps at SS after the tree
  (``cts_timing.rpt``).
- Global route (``groute.log``, ``groute_repair_timing.rpt``): no overflow
  on any layer, setup -1.6 ps at SS (TNS -1.7 ps) on the path from
  ``ring_rst_n`` into the reset synchronizer, hold +5.9 ps at FF::

      Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
      Total          6680646        760673           11.39%             0 /  0 /  0
      SS max                 worst     -1.6  tns       -1.7
      FF min                 worst      5.9  tns        0.0

Two parts of sign-off that need no routing were run on this top from
commit 2f4d3fb. ``signoff run signoff/nxr_ring.toml --early
build/nxr_ring/place.odb`` (the rebuilt hop's views in place, 3 minutes)
passed lock, placement (taps), constrained, exceptions and sdc, 5 groups.
``signoff run signoff/nxr_ring.toml --only crossings -D stage=cts`` judged
the changed crossings on the tree stage's netlist and passed, 8 of 8 items,
129 crossings::

    pass unlisted/func: 0 crossings with no [[crossing]] entry
    pass synchroniser/u_ahb_slave.request: 8 crossings
    pass qualified/u_loader.response_rdata: 33 crossings
    pass qualified/u_bist.result_pass: 17 crossings
    pass other/tap_trst_n: 22 crossings

``signoff run signoff/nxr_ring.toml -j 8 --only gatesim -D stage=cts`` ran
the bench on the synthesized and tree-stage netlists. It failed first in
``ring_reset_mid_traffic`` on both netlists from every start (``window
write cut by ring reset: word df30649f3ed70285, old 0000000000000000``):
netlist simulation starts the SRAMs with random words, and the sweep took
the old value of a word that the bench had not written from its model,
which is 0 in RTL simulation, after its traffic loads were shortened. The
bench now reads such a word before the write that it may cut, and gatesim
passed, 24 of 24 items (4 minutes).

Detailed route, the four ECO rounds, the trim and grid stages, the rest of
sign-off and the project checks of the top were not run: the detailed route alone took
55 to 76 minutes at a peak of 40 GB in earlier rebuilds, and the rest about
four hours more.

5. Bench and function checks
============================

The bench runs that cut accesses, a BIST end and a refused TAP request with
a ring reset (specification, section 11) were run on three RTL versions
with ``signoff run signoff/nxr_ring.toml --only bench``:

=============================  ==========================  ==========  ==========
Run                            88dfc58 (before)            c18497d     a1a22ec
=============================  ==========================  ==========  ==========
``ring_reset_mid_traffic``     FAIL                        pass        pass
``reset_assert_during_write``  FAIL                        pass        pass
``tap_bist_survives_reset``    FAIL (refusal cuts only)    FAIL        pass
other nine runs                pass                        pass        pass
=============================  ==========================  ==========  ==========

Failing lines on 88dfc58::

    window read cut 28 ring cycles after its address phase: OKAY with 00000000 after 14 wait cycles, expected 1fd29697 or ERROR
    window write refused in RUN, cut 9 ring cycles after its address phase: OKAY with HRDATA 00000000, expected ERROR
    TAP request refused in RUN, ring reset 7 ring cycles after its Update-DR: REFUSED 0 in the capture 6 TCK cycles after the Update-DR

The sweep over the end of a BIST passes on 88dfc58 as well: a zero-delay
simulation cannot place a copy edge within a flop's setup and hold. The
sweep was seen to fail on a scratch copy of the RTL in which the snapshot is
reset again (``DONE 1 PASS 0 FAIL 0000``).

``make function-ring`` at a1a22ec (lock, design, bench, mutants, coverage)
passed: mutants 26 of 30 and 18 of 20, lines 98.6% and branches 93.9%. The
bench took 31.2 s of simulation on a machine with a load of 2
(``rtl_simulation_s``), and 39.1 s at a load of 9 before its sweeps were
thinned. The four-state check of both levels' RTL at a1a22ec passed
(31 passed, 0 failed).

6. Not run
==========

- The top's detailed route and everything after it, its sign-off and
  ``make checks``. The top's hand-off stays that of the run record "grid
  straps" (commit 88dfc58), made with the RTL before this change and the
  hop of the run record "hop leaf flavours"; sign-off's gatesim, equiv and
  rtl would now compare that layout with a different RTL.
- The sign-off well row of the top, which is pending as a tool fault, was
  not tried again: this machine has no top GDS.
