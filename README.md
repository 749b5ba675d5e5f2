# Lintel-NXR

Lintel-NXR is the scheduled net-exchange ring of a logic-emulation processor chip, one of the chip's four rings. Eight identical hop partitions (`nxr_hop`, instances `u_hop0` to `u_hop7`) sit in a row, one per processor cluster, and the top level (`nxr_ring`) holds the two end turnarounds, the slot sequencer, the schedule loader behind a 32-bit AHB-Lite slave, the memory BIST of all 16 schedule SRAMs and an IEEE 1149.1 test access port. Each hop moves 7 lanes of 64 bits per direction every ring cycle (448 bits, 477.9 Gb/s at 1.0667 GHz), passing, dropping or copying each frame as its compiled schedule says. The design is implemented in ASAP7 at 0.9375 ns.

![Routed top level: the eight hops in a row between the shared logic (west) and the east turnaround, with the SRAMs along the south edge](doc/images/grid_straps_top.png)

The picture is made by `flow/scripts/gds_picture.py` from the top's GDS of the run record "grid straps". The routed hop of the hand-off is shown in `doc/images/ring_reset_crossings_hop.png` (run record "ring reset crossings").

## Status

The hop partition is signed off: `signoff run signoff/nxr_hop.toml` ends in SIGNOFF PASS (28 groups) on the hop rebuilt from synthesis with port budgets that add up to the period, 489.5 ps outside each ring port and 5,972 ps outside each scan port in shift (run record "ring reset crossings"). Its setup slack is +28.5 ps at SS, on a ring input, and its hold slack +13.9 ps at FF. Rebuilt from synthesis on two more machines, it gave the same sign-off figures (run records "handshake rebuild" and "well row retry").

The top level is not signed off, and its layout on the current RTL is not finished. The RTL differs from that of the last finished layout in two changes: a ring reset no longer clears the loader's response, the BIST result snapshot or the ring's refusal of a TAP request, which another clock domain may still be copying when the reset comes (run record "ring reset crossings"); and the TAP copy of the BIST results comes through a request and acknowledge handshake with a valid flag, so that the copy holds the last result once TCK has run again, however many BISTs ended while it was stopped (run record "TAP copy handshake"). A build from synthesis on this RTL has run through the touchup round, 4 hours 26 minutes for the top after 56 minutes for the hop on the machine of its run record ("handshake rebuild"): 9 router markers after the route stage, none after the ECO stage, one after the clock round and one after the touchup round (an M3 spacing between a signal net and a VSS landing, whose net the trim stage takes off and routes again), with setup +6.7 ps at SS and hold +2.8 ps at FF. The trim stage, the grid stage, the GDS, the views, the picture, the top's sign-off, `make checks` and the well row's stand-in check have not run on this RTL.

The last finished layout of the top is therefore that of commit 88dfc58 (run record "grid straps"), made with the RTL before both changes. Its netlist, GDS and views hold the four crossing faults that the changes mend: a ring-side AHB access cut by a ring reset while its acknowledge crosses back is answered OKAY, with read data of 0 or a write that was not done (a window read in IDLE, and a window write or read refused in RUN); and the TAP copy of the BIST results keeps an older result when two BISTs end while TCK is stopped, or mixes two results when a ring reset falls at the TCK edge that copies the snapshot. The picture above, the figures of the top below and the top's rows of the target table come from that layout. A `make` of the current commit builds the top anew from synthesis on the current RTL and hop.

That layout stands as follows:

- It was built by the flow of the section "Top-level flow" with one more ECO round, the finish round, between the touchup round and the trim stage; the finish round left no router marker, so its trim stage routed only the moved registers' nets (run records "leaf split", "skew trim" and "grid straps").
- `signoff run signoff/nxr_ring.toml` has run whole on it, in both modes with the power virus, and ended SIGNOFF OPEN: 27 groups pass, and only lvs is open, on the well check's pending row (run record "grid straps"). Setup (+22.2 ps), hold (+3.6 ps), clock and signal slew, routing, DRC and IR (1.15%) all pass.
- The sign-off well check counts the hops' n-wells without the hops' taps. That row is pending as a tool fault, and `scripts/check_wells.py` stands in. Tried again with signoff 1.6d on a GDS of the current RTL's top (the tree stage's database with fill), it counted 2,480 such n-wells, while `scripts/check_wells.py` found all 5,786 reaching a tap (run record "well row retry").
- Every project check passes: scan, BIST, four-state, wells, utilization, channels, SLVT share, the trunk's leaves (4.8 ps), the ring insertion delay (568.0 ps, limit 600), the skew across partitions and turnarounds (97.8 ps, limit 100), flat setup and hold (+6.6 ps at SS, +3.6 ps at FF) and the clock-buffer IR summed over both levels (1.485%, limit 1.6). Its hop tree met its 230 ps and its 25 ps spread in sign-off (227.3 ps, 21.3 ps).
- The trunk is routed on M6 at its minimum width, with M7 at 0.16 um: under every M7 strap the grid's stacks land on M6 at every rail and leave no room for the 0.16 um M6 wire that the tree stage asked for, so global route had put the whole trunk on M4. On M6 it takes about 313 ps to the hop pins at SS (about 400 ps on M4).

The RTL was frozen at the run record "RTL freeze" and changed twice since, in the top's ring reset crossings and in the TAP copy of the BIST results (run records "ring reset crossings" and "TAP copy handshake"). The figures come from the runs named in the last column, recorded in `runs/`. Rows of the top name layouts made before those changes, which hold the faults that the changes mend.

| Target (specification) | Limit | Measured | Run |
|---|---|---|---|
| Hop cells | nearest 23,500 | 24,007 at LANES = 7 | first_synthesis |
| Throughput per direction per hop | at least 384 bits per cycle | 448 (hop bench), 448 (ring bench) | branch_lift; leaf_split |
| Hop sign-off | SIGNOFF PASS | PASS, 28 checks (and the record written) | ring_reset_crossings |
| Hop setup, hold slack | 0 or more | +28.5 ps (SS, with the ring ports' 489.5 ps outside), +13.9 ps (FF) | ring_reset_crossings |
| Hop static IR drop at virus power | 0.6% | 0.34% (2.11 mV) | ring_reset_crossings |
| Hop utilization | 46% | 45.7% | ring_reset_crossings |
| Hop tree latency, skew at SS | 230 ps, 25 ps (plan) | 226.1 ps; skew 18.7 ps (sign-off) | ring_reset_crossings |
| SLVT share | at most 25% of cells | 11.0% in the hop (its final report); 2.95% in the top | ring_reset_crossings; grid_straps (`make checks`) |
| Top sign-off | SIGNOFF PASS | OPEN: 27 groups pass; lvs (well row, a tool fault) open on its pending row | grid_straps |
| Top setup, hold slack (sign-off) | 0 or more | +22.2 ps (SS; +10.8 in leaf_split), +3.6 ps (FF) | grid_straps |
| Top clock slew at TT, slew at SS (sign-off) | 60 ps, 0.32 ns | 42.3 ps (was 93.5 in branch_lift), no pin over 0.32 ns | grid_straps |
| Flat timing, both netlists and parasitics | 0 or more | setup +6.6 ps (SS; -19.0 in leaf_split, on the cluster inject inputs), hold +3.6 ps (FF) | grid_straps (`make checks`) |
| Ring insertion from the corner pin | at most 600 ps | 568.0 ps with 5% OCV (587.3 in leaf_split), latest at `u_loader.u_request_sync.stage[0]` | grid_straps (`make checks`) |
| Skew across partitions and turnarounds | at most 100 ps | 97.8 ps with OCV (117.2 in leaf_split); trunk leaves 4.8 ps (limit 15) | grid_straps (`make checks`) |
| Top static IR drop at virus power | 1.6% | 1.15% (7.25 mV; 1.32% before the grid stage; 15 x 4 bumps, 450 feed points a rail) | grid_straps |
| Clock-buffer IR, both levels summed | at most 1.6% | 1.485% at a hop 6 clock cell, VDD (top 7.25 mV + hop 2.10 mV; 1.659% before the grid stage); VSS 1.411%; top clock cells 0.90% | grid_straps (`make checks`) |
| Top outline | about 4:1, channels at most 12 um | 3.63:1, channels 10.80 um, bands 10.26 um; 744.3 x 205.2 um | grid_straps (`make checks`) |
| Scan shift through every chain | no mismatch | 22 passed, 0 failed (final netlists, all eight hops inside the top) | grid_straps (`make checks`) |
| BIST of all 16 SRAMs on netlists | every SRAM passes | 95 of 95 (final netlists) | grid_straps (`make checks`) |
| Four-state after reset | no unknown control output | 31 passed, 0 failed (final netlists; scan outputs gated by test mode) | grid_straps (`make checks`) |
| Mutants | 26 of 30, 14 of 20 | hop 30 of 30, 20 of 20 (ring_reset_crossings); ring 26 of 30, 18 of 20 (`make function-ring` at 7c9ad5f) | signoff mutants |
| Coverage | 90% lines and branches | hop 100%, 100% (ring_reset_crossings); ring 98.6%, 94.0% (`make function-ring` at 7c9ad5f) | signoff coverage |
| Top route | no overflow, no marker | global route 0 overflow; 0 router markers after the trim stage's route (the grid stage changes no signal wire) | grid_straps |

Of the six ring mutants that survive, five change nothing that a port can show with fault-free SRAMs, as read from the RTL: a hop's BIST clear flag, the BIST drain length, the BIST's read strobe outside the march (its extra reads fall in the drain, on a word that reads as expected), an owner compare that only a write in RUN would reach, and the loader's read word after it has been used. The sixth, the ring-ready term of the TAP request's edge detector, differs only when the synchronized request rises in the very cycle in which ring ready rises, which no bench run aims at. The four-state check (`scripts/four_state.sh`) passes on the RTL of both levels, on the synthesized netlists (CI runs it on the netlists that it synthesizes) and, since the scan outputs are gated by test mode, on the final netlists (31 passed, 0 failed).

Open points and known weaknesses of the RTL changes since the last finished top layout (run records "ring reset crossings" and "TAP copy handshake"):

- The top's layout on the changed RTL has run through the touchup round (run record "handshake rebuild"); the trim and grid stages, its sign-off, `make checks` and the well row's stand-in check have not run on it. Of the sign-off, only the early run on the synthesized top, the crossings group on the placed top (8 of 8), gatesim on the synthesized and tree-stage netlists (24 of 24), and the clocks and electrical groups on a touchup round's database have run on it (run record "TAP copy handshake"). Whether the trim stage brings the skew across partitions within 100 ps on this top is not known: tap 0's leaves were up to 61.2 ps after their target after the touchup round.
- The bench's sweep of a ring reset over the end of a BIST passes on the RTL before that change too: a zero-delay simulation shows only the cycle-level part of that hazard, not a copy edge that falls within a flop's setup and hold. For the same reason no bench run exercises the TAP's per-bit synchronizers of the snapshot or the valid flag's two-cycle margin, which rest on the crossings group and the SDC bound of one ring period.
- Every BIST of the bench passes, so in the stopped-TCK cases an older whole result looks the same as the newest, and the only wrong copy they can show is the cleared one or a value that is no result. TCK is stopped only in Run-Test/Idle, well away from the BIST ends.
- The bench's reset-cut sweeps step every cycle over the last 28 cycles of each undisturbed access and every 4 cycles before that, and some random repeats are fewer than before, to keep the bench within its time.

## Top-level flow

`make top-handoff` builds the top from synthesis against the routed hop's views (`flow/nxr_ring/flow.mk`): floorplan, scan, grid, placement, the tree stage, global route with its repair, and the route stage into `build/nxr_ring/final.odb`. Three ECO rounds follow on the routed database, each a repair script on the previous database's extraction and `flow/scripts/top_eco_route.tcl`, which routes again only the nets whose wires the script took off:

1. The ECO stage, `top_eco.tcl` into `build/nxr_ring/eco/`: slew, setup and hold repair, and the nets at the route stage's markers routed again, with keep-outs over the supply landings there.
2. The clock round, `top_eco_clock.tcl` into `build/nxr_ring/clock/eco/`: the taps' leaves balanced against the hops' registers on the extraction.
3. The touchup round, `top_eco.tcl` again into `build/nxr_ring/touchup/eco/`.

The trim stage then works on the touchup round's routed database into `build/nxr_ring/trim/eco/` (run record "skew trim"): with the hops' register arrivals and the flat slack through the top's hold buffers read from the flat ring, `top_eco_trim.tcl` fits the top's ring registers into the window that the hops leave under the skew limit by the flavour of the clock cells above them, and `top_eco_trim_setup.tcl` sets hold buffers on the hop inputs to LVT where flat setup needs it, moves a register off a branch's own net and takes off the wires of the nets at the touchup round's markers, with keep-outs over the supply landings there. Only those nets are routed again. The grid stage then widens the top's M8 and M9 straps, which carry only power, from 1.6 to 2.0 um on the routed database into `build/nxr_ring/grid/eco/` (run record "grid straps"), so that no signal wire changes. The grid stage is the hand-off: the GDS, the views, the sign-off and the project checks read it.

A fourth round of `top_eco.tcl` on the touchup round's database, the finish round (`make top-finish`, into `build/nxr_ring/finish/eco/`), stays in the tree outside the chain and outside CI. It last ran at commit aad1e15; the layout of 88dfc58 has it between the touchup round and the trim stage.

## Project checks

The sign-off command makes most checks. The project's own scripts cover what it does not measure, and `make checks` runs them on the final databases of both levels.

| Script | Checks |
|---|---|
| `scripts/check_floorplan.tcl` | a placed database against the floorplan and scan targets (utilization, aspect, SRAM corners, orientation and keep-outs, pin sides and order, routing layers, scan chains) |
| `scripts/four_state.sh` | four-state Icarus simulation of RTL or netlists in which no control output may be unknown after reset |
| `scripts/scan_shift.sh` | traces every scan chain of the hop and top netlists and flushes a pattern through each (all eight hops inside the top) |
| `scripts/bist_netlist.sh` | BIST of all 16 SRAMs on the top netlist with the hop netlists, started from AHB and from the TAP |
| `scripts/check_targets.py` | hop utilization (46%), channels and bands (at most 12 um), SLVT share of each level (at most 25%) |
| `scripts/check_clock_ir.py` | static drop at every clock buffer and gate, summed over both levels (at most 1.6%) |
| `scripts/check_wells.py` | every n-well of the top's GDS, read flat with the hops' layout, reaches a tap cell; it stands in for the sign-off command's well check at the top, which counts the hops' n-wells but not the hops' taps |
| `scripts/flat_timing.tcl` | flat setup and hold of the top with the hop netlists and each level's parasitics, one corner and mode a run |
| `scripts/clock_insertion.tcl`, `scripts/clock_skew.tcl` | ring-clock insertion from the corner pin (at most 600 ps) and skew across partitions and turnarounds (at most 100 ps) |

`make check-fails` runs each of them on bad inputs from `tests/cases/` and passes only when they fail there. `make signoff` rebuilds both levels, runs the sign-off command on each and then `make checks`.

LANES is 7, not the planned 6: the specification sets it at the first synthesis to bring the hop nearest 23,500 cells, and the requirements accept 4 to 8 lanes with throughput in proportion. The cluster buses are therefore 448 bits wide.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file; `rtl/macro/` holds the behavioural model of the SRAM macro |
| `model/` | cycle-accurate reference models of the hop and the ring |
| `tb/` | self-checking testbenches of both levels |
| `constraints/` | SDC of each level in the functional and scan-shift modes |
| `flow/` | ORFS synthesis settings and the project's own OpenROAD stages |
| `signoff/` | sign-off configurations and the locked limits |
| `scripts/` | the project's own checks |
| `tests/` | bad inputs for the project's checks and simulation models |
| `doc/` | specification, interface, design review |
| `runs/` | run table and run records |

## Tools

The project needs the `signoff` command (the project's sign-off; only SIGNOFF PASS is signed off), OpenROAD-flow-scripts with the ASAP7 platform (`$FLOW_HOME`), OpenROAD, Yosys with read_slang, Verilator, Icarus Verilog and KLayout. `build/` is a work folder and is not committed.

## Test command

```
bash .ci/run
```

It calls `make ci` (about 25 minutes on 15 cores): the function checks of both levels (lock, design, bench, mutants and coverage), the hop flow from synthesis to placement, which stops on an unconstrained endpoint, a constraint that matches nothing, an illegal macro or an unconnected supply, the early sign-off runs of both levels, the four-state check of both synthesized netlists, and the floorplan check on the placed hop.
