# Lintel-NXR

Lintel-NXR is the scheduled net-exchange ring of a logic-emulation processor chip, one of the chip's four rings. Eight identical hop partitions (`nxr_hop`, instances `u_hop0` to `u_hop7`) sit in a row, one per processor cluster, and the top level (`nxr_ring`) holds the two end turnarounds, the slot sequencer, the schedule loader behind a 32-bit AHB-Lite slave, the memory BIST of all 16 schedule SRAMs and an IEEE 1149.1 test access port. Each hop moves 7 lanes of 64 bits per direction every ring cycle (448 bits, 477.9 Gb/s at 1.0667 GHz), passing, dropping or copying each frame as its compiled schedule says. The design is implemented in ASAP7 at 0.9375 ns.

![Placed top level: the eight hops in a row between the shared logic (west) and the east turnaround, with the M1 rails of the channels and bands](doc/images/layout.png)

The picture is made by `flow/scripts/layout_picture.py` from the placed top of the run record "top placement". The routed hop is shown in `doc/images/hop_layout.png` (run record "hop sign-off").

## Status

The hop partition is signed off: `signoff run signoff/nxr_hop.toml` ends in SIGNOFF PASS on the routed hop (run record "hop sign-off"). The top level is not: it has been placed, given its clock trunk and trees, and globally routed without overflow from the floorplan whose M6 tracks lie on the hops' grid, but its detailed route stalled at about 130 markers, most of them on the trunk's double-width M5 wires (run record "second top route"). The route stage now routes the trunk at default width on M5 and reports its markers after every iteration; the top's routed database, GDS, views and whole sign-off run are open. The RTL is frozen (run record "RTL freeze"). The figures come from the runs named in the last column, recorded in `runs/`.

| Target (specification) | Limit | Measured | Run |
|---|---|---|---|
| Hop cells | nearest 23,500 | 24,007 at LANES = 7 | first_synthesis |
| Throughput per direction per hop | at least 384 bits per cycle | 448 (hop bench), 448 (ring bench) | hop_signoff; sign-off bench at both levels |
| Hop sign-off | SIGNOFF PASS | PASS, 28 checks | hop_signoff |
| Hop setup, hold slack | 0 or more | +25.8 ps (SS), +5.5 ps (FF) | hop_signoff |
| Hop static IR drop at virus power | 0.6% | 0.40% | hop_signoff |
| Hop utilization | 46% | 49.1% (missed) | hop_signoff |
| Hop tree latency, spread at SS | 230 ps, 25 ps (plan) | 281 ps, 36 ps (missed) | hop_signoff |
| SLVT share | at most 25% of cells | 10.5% in the hop, 1.7% in the top after its tree | hop_signoff, top_cts |
| Ring insertion from the corner pin | at most 600 ps | 644.5 ps estimated after the top's tree at SS, top registers (missed); the hops' registers reach about 599 ps (trunk 317 ps and the hop view's 281.9 ps) | top_cts |
| Skew across partitions and turnarounds | at most 100 ps | top registers 540.9 to 644.5 ps at SS, one corner loaded (104 ps, missed); 167.5 ps in the stage's report, read with both corners loaded | top_cts |
| Top outline | about 4:1, channels at most 12 um | 3.64:1, 10.8 um; 723.6 x 211.68 um at 46% | top_place, rtl_freeze |
| Scan shift through every chain | no mismatch | hop 8 of 8, top 12 of 12 (netlist after the top's tree) | top_route_first |
| BIST of all 16 SRAMs on netlists | every SRAM passes | 95 of 95 (netlist after the top's tree) | top_route_first |
| Mutants | 26 of 30, 14 of 20 | hop 30 of 30, 20 of 20; ring 26 of 30, 18 of 20 | signoff mutants |
| Coverage | 90% lines and branches | hop 100%, 100%; ring 98.6%, 93.7% | signoff coverage |
| Top route | no overflow, no marker | global route 0 overflow; detailed route stalled at 130 markers and was stopped | top_route_second |
| Top sign-off, flat timing, clock-buffer IR summed over both levels | | not run: the top is not routed | |

The six ring mutants that survive change nothing that a port can show with fault-free SRAMs (BIST flag clear and drain length, loader hold arm, an equivalent owner compare, and a TAP edge in the one cycle the specification leaves free). The four-state check (`scripts/four_state.sh`) passes on the RTL of both levels and on the synthesized netlists of both (31 passed, 0 failed, top with the hop inside), and CI now runs it on the netlists that it synthesizes. The crossings and structure checks of the top pass on its clock tree database; its timing checks need a routed database.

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

It calls `make ci` (about 15 minutes on 15 cores): the function checks of both levels (lock, design, bench, mutants and coverage), the hop flow from synthesis to placement, which stops on an unconstrained endpoint, a constraint that matches nothing, an illegal macro or an unconnected supply, the early sign-off runs of both levels, the four-state check of both synthesized netlists, and the floorplan check on the placed hop.
