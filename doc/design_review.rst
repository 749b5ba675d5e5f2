========================
Lintel-NXR design review
========================

The plan of Lintel-NXR was reviewed against the requirements before any design
work, and each fault was shown with a failing case and fixed in the plan.
Findings R1 to R11 come from the review of the plan and S1 to S4 from the
review of the fixed plan. The table below gives each finding with its failing
case, its severity, the fix and the test or run that covers it. Testbench runs
are named by their ``+test`` argument. Covers marked "not yet written" are
project scripts that do not exist yet, so those findings are fixed in the plan
but not yet shown on a layout.

.. list-table::
   :header-rows: 1
   :widths: 6 40 12 40 22

   * - Finding
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - R1
     - The ring started on an AHB write, which crosses into the ring domain
       through a synchronizer, so slot 0 began 2 or 3 cycles after the write
       from run to run. A cluster could not tell in which slot its inject was
       taken, nor a drop in slot 16 from one in slot 15.
     - Blocks the function
     - AHB only arms the ring. Slot 0 begins a fixed number of cycles after the
       next ``step_sync``, which the clusters also see, and the interface gives
       the cluster timing of every slot.
     - Top testbench, ``r1_slot_reference``
   * - R2
     - With copy in every slot and the ring empty at the start, every outgoing
       lane passed an idle incoming lane, so no lane ever carried data and the
       workload measured no throughput.
     - Blocks a requirement
     - The virus schedule takes every inject lane at every hop into some
       outgoing lanes and passes and drops the rest, so every lane carries a
       new random frame every cycle after the fill.
     - Hop testbench, ``workload``, and top testbench, ``workload``,
       printing ``FIGURE hop_bits_per_cycle`` at 64*LANES (448 at
       LANES = 7), and the activity of the power report
   * - R3
     - Setting LANES after the first synthesis moved the cluster buses, the
       select width and the pin count after the floorplan was drawn. LANES = 7,
       which the first synthesis chose, gives 448-bit buses, 14:1 selects and
       910 north pins per hop, against 384, 12:1 and 780 at LANES = 6.
     - Costs a redesign
     - RTL, schedule word, constraints and pin scripts are written in terms of
       LANES, and LANES is decided at the first synthesis, before any floorplan
       or pin placement.
     - Run record "First synthesis", with 17,975, 24,007 and 28,268 cells at
       LANES = 6, 7 and 8 and LANES = 7 chosen as nearest 23,500
   * - R4
     - The flop-to-flop ring crossing between neighbouring hops absorbs only
       about 0.040 to 0.050 ns of skew at FF, where the plan allowed 0.080 ns.
     - Minor
     - Merged into R9.
     - As R9
   * - R5
     - With ``ring_rst_n`` held low, a ring-side AHB access waited for an
       acknowledge that never came, forever with ``ring_clk`` stopped. A status
       read just after the reset could return fail flags from before it.
     - Blocks a requirement
     - A ring-ready level, falling with the ring reset and rising after the
       reset has reached every hop and the readback path, is synchronized into
       the fabric and TAP domains. While it is low, ring-side accesses end with
       ERROR and a waiting request is abandoned.
     - Top testbench, ``ring_reset_mid_traffic``
   * - R6
     - A two-stage synchronizer on HRESETn hid the first AHB transfer after
       reset, so a write was lost with OKAY. On the TAP the first two TCK edges
       after TRST were lost, and a TAP with synchronous reset and TCK idle
       powered up with a random BIST request.
     - Blocks a requirement
     - ``fab_rst_n`` is used directly as a synchronous reset with an input
       budget. The TAP controller, instruction register and BIST request are
       reset asynchronously by ``tap_trst_n``, as listed non-scan flops.
     - Top testbench, ``fab_reset_first_access`` and
       ``tap_reset_first_shift``
   * - R7
     - A TAP-started BIST could be overtaken by an AHB start, which handed the
       SRAMs to the slot counter in mid-test, or interleaved with AHB schedule
       writes. Simultaneous AHB and TAP starts had no outcome, and the TAP could
       sample the fail flags while they changed.
     - Costs a redesign
     - One owner state (IDLE, LOAD, BIST, RUN) with one arbiter for the memory
       access port. Start, load, readback, BIST and step-length writes are
       taken only in IDLE and refused otherwise. Results reach the TAP as a
       snapshot qualified by a synchronized valid flag and a request and
       acknowledge handshake.
     - Top testbench, ``owner_conflicts``
   * - R8
     - With rails shared as 1.6% top and 0.8% hop, a hop clock buffer could
       see 2.4% at virus power against its 1.6% limit.
     - Blocks an exit criterion
     - The hop's rail share is 0.6%. Clock buffers are planned at most 1.0%
       from the top under every hop plus 0.6% inside the hop, and the trunk's
       buffers within 1.6%.
     - The project's clock-buffer IR script, summing both levels at every
       buffer, on the routed databases (not yet written)
   * - R9
     - The 0.100 ns skew budget was spent on trunk mismatch and trunk OCV.
       Hop 0 and hop 7 share none of their trees, so derate on both hop trees
       (about 0.020 ns) and the spread inside a hop (about 0.025 ns) came on
       top, about 0.120 ns in all.
     - Blocks a requirement
     - Trunk leaves matched within 0.015 ns, OCV on trunk and hop trees 0.055,
       spread inside a hop 0.025, margin 0.005. The top's ring-region trees
       match the hop tree's latency, neighbouring leaves are matched and the
       hop's area allows for hold padding on its ring inputs.
     - The project's skew script across all partitions and turnarounds, and
       hold at FF in the flat timing run (not yet written)
   * - R10
     - The plan measured utilization without the SRAMs, unlike the sign-off
       command's figure, and sized the hop from 4,500 um2 of cells where
       LANES = 6 builds about 2,800 um2.
     - Costs a floorplan redesign
     - Utilization counts cells, taps and SRAMs over the core, and the core is
       sized after the first synthesis from the measured cell area.
     - The floorplan check in CI against 46%, and the routed partition's
       figure in its run record
   * - R11
     - A 710 um trunk at SS costs about 0.320 ns with LVT buffers on M6 but
       about 0.395 ns with RVT, the platform's default, and the hop tree climbs
       160 um through the lane clock gates.
     - Costs a redesign
     - LVT first for flops and clock buffers, a double-width M6 rule for the
       trunk, and insertion split as trunk 0.300 ns, hop tree 0.230 and derate
       and margin 0.070.
     - The project's insertion-delay script, from the corner pin to every ring
       register on the routed top (not yet written)
   * - S1
     - The TAP BIST request flop stays 1 while TCK is stopped. A ring reset
       cleared the ring side of the request handshake, which then took the 1
       as a new request, restarted BIST and erased the loaded schedules.
     - Blocks the function
     - The request is a level. Its ring-side synchronizer is not reset, and the
       edge detector's previous value is held at 1 until the ring is ready, so
       BIST starts only on a later 0-to-1 change. A ring reset starts nothing.
     - Top testbench, ``tap_bist_survives_reset``
   * - S2
     - The ring reset was asserted asynchronously into synchronous-reset flops,
       so ``mem_write`` could capture 1 while some ``mem_addr`` bits were
       already cleared, and another schedule word was overwritten.
     - Blocks the function
     - The synchronizer output passes two more flops without reset, and only
       that signal drives the synchronous resets and the control pipeline, so
       assertion is synchronous too. The minimum reset length covers the extra
       flops.
     - Top testbench, ``reset_assert_during_write``
   * - S3
     - What followed the last slot of a step, and what a later ``step_sync``
       did, were undefined, so a cluster could not count slots beyond the
       first step.
     - Blocks a requirement
     - The last slot is followed directly by slot 0 until the ring stops,
       ``step_sync`` is ignored while running, and clusters count slots from
       the starting pulse with the same step length.
     - Top testbench, ``step_sync_while_running``
   * - S4
     - The effect of a 32-bit AHB write on a 64-bit schedule word was
       undefined.
     - Blocks a requirement
     - Each aligned 32-bit write changes only its own half, by a
       read-modify-write in the ring domain within one request. Narrower
       writes get ERROR.
     - Top testbench, ``half_word_write``
