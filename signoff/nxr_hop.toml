# ----------------------------------------------------------------------------
# nxr_hop.toml   Sign-off configuration of the hop partition
# ----------------------------------------------------------------------------
include = "signoff/nxr_hop.limits.toml"
design  = "designs/nxr_hop.json"

[files]
synth = "build/nxr_hop/synth.v"
odb   = "build/nxr_hop/final.odb"
gds   = "build/nxr_hop/final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/nxr_hop.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/nxr_hop.shift.sdc"]

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------
# Derived in the specification, section "Sizes and margins", from the top's
# cluster budget, the channel between hops and the neighbour skew.
[[timing.port]]
name      = "east_in_*"
input_ns  = [-0.03, 0.4895]

[[timing.port]]
name      = "west_in_*"
input_ns  = [-0.03, 0.4895]

[[timing.port]]
name      = "east_out_*"
output_ns = [-0.02, 0.4895]

[[timing.port]]
name      = "west_out_*"
output_ns = [-0.02, 0.4895]

[[timing.port]]
name      = "inject_*"
input_ns  = [0.0, 0.48]

[[timing.port]]
name      = "drop_*"
output_ns = [0.0, 0.48]

[[timing.port]]
name      = "scan_in*"
modes     = ["shift"]
input_ns  = [-0.03, 5.972]

[[timing.port]]
name      = "scan_out*"
modes     = ["shift"]
output_ns = [-0.02, 5.972]

[[timing.port]]
name      = "*"
input_ns  = [-0.03, 0.2]
output_ns = [-0.02, 0.2]
driver    = "BUFx4_ASAP7_75t_L"
load_ff   = 10

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
[[macro]]
name  = "fakeram_256x64"
model = ["rtl/macro/fakeram_256x64.sv"]

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and stitched by the flow after synthesis"

# ----------------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------------
[power]
workload = "test=workload"
