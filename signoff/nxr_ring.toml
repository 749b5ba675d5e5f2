# ----------------------------------------------------------------------------
# nxr_ring.toml   Sign-off configuration of the ring top level
# ----------------------------------------------------------------------------
include  = ["signoff/nxr_ring.limits.toml", "signoff/nxr_ring.bumps.toml"]
design   = "designs/nxr_ring.json"
patience = 4

# The grid stage's database is judged; another stage's with
# -D stage=trim/eco/final (trim stage),
# -D stage=finish/eco/final (fourth ECO round), -D stage=touchup/eco/final
# (third round), -D stage=clock/eco/final (clock round), -D stage=eco/final
# (ECO stage), -D stage=final (route stage) or -D stage=cts (before routing).
[vars]
stage = "grid/eco/final"

[files]
synth = "build/nxr_ring/synth.v"
odb   = "build/nxr_ring/$stage.odb"
gds   = "build/nxr_ring/final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/nxr_ring.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/nxr_ring.shift.sdc"]

# ----------------------------------------------------------------------------
# Clocks and port budgets beyond the specification's table
# ----------------------------------------------------------------------------
# In scan shift every clock pin is driven at 10 ns, the TAP clock too.
[[timing.clock]]
name           = "tap_tck"
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.075]

# The step start shares the cluster budget, the fabric reset the AHB budget,
# and the TAP pins take half a TCK period in and a fifth out.
[[timing.port]]
name      = "step_sync"
input_ns  = [0.0, 0.42]

[[timing.port]]
name      = "fab_rst_n"
input_ns  = [0.0, 1.25]

[[timing.port]]
name      = "tap_tms"
input_ns  = [0.0, 5.0]

[[timing.port]]
name      = "tap_tdi"
input_ns  = [0.0, 5.0]

[[timing.port]]
name      = "tap_tdo"
output_ns = [0.0, 2.0]

[[timing.port]]
name      = "scan_*"
modes     = ["func"]
input_ns  = [0.0, 0.42]
output_ns = [0.0, 0.42]

[[timing.port]]
name      = "test_mode"
modes     = ["func"]
input_ns  = [0.0, 0.42]

[[timing.port]]
name      = "scan_*"
modes     = ["shift"]
input_ns  = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[timing.port]]
name      = "test_mode"
modes     = ["shift"]
input_ns  = [0.0, 2.0]

[[timing.port]]
name      = "cluster*"
modes     = ["shift"]
input_ns  = [0.0, 0.42]
output_ns = [0.0, 0.42]

[[timing.port]]
name      = "ahb_*"
modes     = ["shift"]
input_ns  = [0.0, 1.25]
output_ns = [0.0, 1.25]

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
[[macro]]
name  = "fakeram_256x64"
model = ["rtl/macro/fakeram_256x64.sv"]

[[macro]]
name = "nxr_hop"
lef  = "build/nxr_hop/views/nxr_hop.lef"
gds  = "build/nxr_hop/final.gds"
lib  = { slow = "build/nxr_hop/views/nxr_hop_slow.lib", fast = "build/nxr_hop/views/nxr_hop_fast.lib", typical = "build/nxr_hop/views/nxr_hop_typical.lib" }

# ----------------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------------
[[crossing]]
scheme = "reset"
from   = ["ring_rst_n"]
modes  = ["func"]
reason = "asynchronous ring reset, released through the ring reset synchronizer"

# Two-flop synchronizers: the loader's request and acknowledge, the BIST
# result's request and valid flag and the TAP's acknowledge of it, the TAP's
# BIST request and refusal, and the ring-ready level (the last bit of the reset
# counter) into the fabric and TAP domains.
[[crossing]]
scheme = "synchroniser"
from   = ["u_ahb_slave.request", "u_loader.ack", "u_bist.result_request", "u_bist.result_valid",
          "u_tap.result_ack", "u_sequencer.tap_refused", "u_tap.bist_request", "u_reset.count[5]"]
reason = "handshake and level signals between the ring, fabric and TAP clocks, each through a two-flop synchronizer"

# The BIST snapshot, one two-flop synchronizer a bit, sampled at the same TCK
# edge as the result's request and valid flag.
[[crossing]]
scheme = "synchroniser"
from   = ["u_bist.result_pass", "u_bist.result_fail"]
reason = "the ring loads the snapshot only while the valid flag is low, two ring cycles after it falls and two before it rises, and every path to the TAP is bounded to one ring period, so a sample in which the synchronized valid flag is high holds one whole result with no bit changing near the edge, and the TAP copies only such a sample"

# Held data of the two handshakes, captured on the synchronized edge.
[[crossing]]
scheme = "qualified"
from   = ["u_ahb_slave.request_write", "u_ahb_slave.request_wdata", "u_ahb_slave.request_addr"]
to     = ["u_loader.write_q", "u_loader.wdata_q", "u_loader.addr_q"]
reason = "held by the AHB slave from request to acknowledge; the loader captures them when the synchronized request is accepted"

[[crossing]]
scheme = "qualified"
from   = ["u_loader.response_rdata", "u_loader.response_error"]
to     = ["u_ahb_slave.hrdata", "u_ahb_slave.error_q"]
reason = "loaded in the edge that raises the acknowledge and held, with no ring reset, until the loader takes its next request; the slave captures them on the synchronized acknowledge"

# The TAP reset acts on the TAP's own flops at any time.
[[crossing]]
scheme = "other"
from   = ["tap_trst_n"]
to     = ["u_tap.bist_request", "u_tap.ir", "u_tap.tdo", "u_tap.tstate"]
reason = "in Test-Logic-Reset every flop that tap_trst_n clears loads its reset value again, except bit 0 of the controller state, which a low TMS sets for Run-Test/Idle, so a release close to a TCK edge leaves the controller in one of those two states and the other flops at their reset values; the interface acts only on the first rising TCK edge at least 5 ns after the release, and the release wire is bounded to 5 ns"

# ----------------------------------------------------------------------------
# Unread inputs
# ----------------------------------------------------------------------------
[[allow]]
what   = "unread_input"
names  = ["ahb_haddr[16]", "ahb_haddr[17]", "ahb_haddr[18]", "ahb_haddr[19]", "ahb_haddr[20]", "ahb_haddr[21]",
          "ahb_haddr[22]", "ahb_haddr[23]", "ahb_haddr[24]", "ahb_haddr[25]", "ahb_haddr[26]", "ahb_haddr[27]",
          "ahb_haddr[28]", "ahb_haddr[29]", "ahb_haddr[30]", "ahb_haddr[31]", "ahb_hburst", "ahb_hmastlock",
          "ahb_hprot", "ahb_htrans[0]"]
reason = "the interface decodes only haddr[15:0] and htrans[1], and ignores the burst, protection and lock signals"

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops of the top are swapped in and stitched by the flow after synthesis"

# ----------------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------------
[power]
workload = "test=workload"
