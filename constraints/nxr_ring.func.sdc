# ----------------------------------------------------------------------------
# nxr_ring.func.sdc   Ring top constraints, functional mode
# ----------------------------------------------------------------------------

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------
create_clock -name ring_clk -period   937.5 [get_ports ring_clk]
create_clock -name fab_clk  -period  2500.0 [get_ports fab_clk]
create_clock -name tap_tck  -period 10000.0 [get_ports tap_tck]

set_clock_uncertainty -setup 28 [get_clocks ring_clk]
set_clock_uncertainty -setup 75 [get_clocks {fab_clk tap_tck}]
set_clock_uncertainty -hold   8 [get_clocks {ring_clk fab_clk tap_tck}]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [get_clocks {ring_clk fab_clk tap_tck}]
}

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------
# Scan shift is off in functional mode, so every scan mux selects D
set_case_analysis 0 [get_ports scan_en]
# The ring reset passes its synchronizer in functional mode
set_case_analysis 0 [get_ports test_mode]

# ----------------------------------------------------------------------------
# Variation, drivers and loads
# ----------------------------------------------------------------------------
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05

set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl

# ----------------------------------------------------------------------------
# Ring clock: clusters, step start, scan chains 0 to 9
# ----------------------------------------------------------------------------
set ring_outside [at_mean_arrival ring_clk]

set cluster_inputs [get_ports {cluster*_inject_data cluster*_inject_valid}]
set_input_delay  {*}$ring_outside -max 420 $cluster_inputs
set_input_delay  {*}$ring_outside -min   0 $cluster_inputs

set cluster_outputs [get_ports {cluster*_drop_data cluster*_drop_valid}]
set_output_delay {*}$ring_outside -max 420 $cluster_outputs
set_output_delay {*}$ring_outside -min   0 $cluster_outputs

set_input_delay  {*}$ring_outside -max 420 [get_ports step_sync]
set_input_delay  {*}$ring_outside -min   0 [get_ports step_sync]

set ring_scan_inputs  [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9]}]
set ring_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9]}]
set_input_delay  {*}$ring_outside -max 420 $ring_scan_inputs
set_input_delay  {*}$ring_outside -min   0 $ring_scan_inputs
set_output_delay {*}$ring_outside -max 420 $ring_scan_outputs
set_output_delay {*}$ring_outside -min   0 $ring_scan_outputs

set_input_delay  {*}$ring_outside -max 420 [get_ports {scan_en test_mode}]
set_input_delay  {*}$ring_outside -min   0 [get_ports {scan_en test_mode}]

# ----------------------------------------------------------------------------
# Fabric clock: AHB-Lite slave, fabric reset, scan chain 10
# ----------------------------------------------------------------------------
set fab_outside [at_mean_arrival fab_clk]

set ahb_inputs [get_ports -filter "direction == input" ahb_*]
set_input_delay  {*}$fab_outside -max 1250 $ahb_inputs
set_input_delay  {*}$fab_outside -min    0 $ahb_inputs

set ahb_outputs [get_ports -filter "direction == output" ahb_*]
set_output_delay {*}$fab_outside -max 1250 $ahb_outputs
set_output_delay {*}$fab_outside -min    0 $ahb_outputs

set_input_delay  {*}$fab_outside -max 1250 [get_ports fab_rst_n]
set_input_delay  {*}$fab_outside -min    0 [get_ports fab_rst_n]

set_input_delay  {*}$fab_outside -max  420 [get_ports {scan_in[10]}]
set_input_delay  {*}$fab_outside -min    0 [get_ports {scan_in[10]}]
set_output_delay {*}$fab_outside -max  420 [get_ports {scan_out[10]}]
set_output_delay {*}$fab_outside -min    0 [get_ports {scan_out[10]}]

# ----------------------------------------------------------------------------
# TAP clock: test access port, scan chain 11
# ----------------------------------------------------------------------------
set tap_outside [at_mean_arrival tap_tck]

# TMS and TDI change on the falling edge of TCK and are sampled on the rising one
set_input_delay  {*}$tap_outside -max 5000 [get_ports {tap_tms tap_tdi}]
set_input_delay  {*}$tap_outside -min    0 [get_ports {tap_tms tap_tdi}]

# TDO leaves its flop on the falling edge and is sampled on the next rising one
set_output_delay {*}$tap_outside -max 2000 [get_ports tap_tdo]
set_output_delay {*}$tap_outside -min    0 [get_ports tap_tdo]

set_input_delay  {*}$tap_outside -max  420 [get_ports {scan_in[11]}]
set_input_delay  {*}$tap_outside -min    0 [get_ports {scan_in[11]}]
set_output_delay {*}$tap_outside -max  420 [get_ports {scan_out[11]}]
set_output_delay {*}$tap_outside -min    0 [get_ports {scan_out[11]}]

# ----------------------------------------------------------------------------
# Asynchronous resets
# ----------------------------------------------------------------------------
# Each reset pin is given its domain's clock so that every input is timed,
# and the bounds below replace the clocked checks.
set_input_delay {*}$ring_outside 0 [get_ports ring_rst_n]
set_input_delay {*}$tap_outside  0 [get_ports tap_trst_n]

# ring_rst_n clears the ring reset synchronizer directly and is released
# through its two stages, so only its wire is bounded, to one ring period.
set_max_delay 937.5 -ignore_clock_latency -from [get_ports ring_rst_n]
# The synchronizer takes ring_rst_n at any time, so removal is not checked
set_false_path -hold -from [get_ports ring_rst_n]

# tap_trst_n resets the TAP controller, instruction register, BIST request and
# TDO directly. Its wire is bounded to half a TCK period, the shortest time
# between TCK edges.
set_max_delay 5000 -ignore_clock_latency -from [get_ports tap_trst_n]
# The TAP takes tap_trst_n at any time, so removal is not checked
set_false_path -hold -from [get_ports tap_trst_n]

# ----------------------------------------------------------------------------
# Clock domain crossings
# ----------------------------------------------------------------------------
# The AHB request level reaches the ring through a two-stage synchronizer,
# and its address and data are held while it is high. A bound of one ring period
# keeps the held data ahead of the synchronized request.
set_max_delay 937.5 -ignore_clock_latency -from [get_clocks fab_clk] -to [get_clocks ring_clk]
# Fabric and ring clocks are asynchronous, so no hold relation exists
set_false_path -hold -from [get_clocks fab_clk] -to [get_clocks ring_clk]

# The acknowledge and ring-ready levels reach the fabric through two-stage
# synchronizers. The response is loaded with the acknowledge and held, also
# through a ring reset, until the loader takes its next request. A bound of
# one ring period keeps the response ahead of the synchronized acknowledge.
set_max_delay 937.5 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks fab_clk]
# Ring and fabric clocks are asynchronous, so no hold relation exists
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks fab_clk]

# The TAP's BIST request level and its acknowledge of the BIST result reach
# the ring through two-stage synchronizers and are bounded to one ring period
# like the other crossings.
set_max_delay 937.5 -ignore_clock_latency -from [get_clocks tap_tck] -to [get_clocks ring_clk]
# TAP and ring clocks are asynchronous, so no hold relation exists
set_false_path -hold -from [get_clocks tap_tck] -to [get_clocks ring_clk]

# Ring ready, the refused level, and the BIST result's request, valid flag
# and snapshot bits reach the TAP through two-stage synchronizers. The
# snapshot changes only while the valid flag is low, from two ring cycles
# after it falls to two before it rises, and the TAP takes a snapshot only
# from a sample in which the flag was high. A bound of one ring period keeps
# the flag and every snapshot bit within one ring period of each other at
# the TAP, inside that two-cycle margin.
set_max_delay 937.5 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks tap_tck]
# Ring and TAP clocks are asynchronous, so no hold relation exists
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks tap_tck]
