# ----------------------------------------------------------------------------
# nxr_hop.func.sdc   Hop partition constraints, functional mode
# ----------------------------------------------------------------------------

# ----------------------------------------------------------------------------
# Ring clock
# ----------------------------------------------------------------------------
create_clock -name ring_clk -period 937.5 [get_ports ring_clk]
set_clock_uncertainty -setup 28 [get_clocks ring_clk]
set_clock_uncertainty -hold  8  [get_clocks ring_clk]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------
# Scan enable is low in functional operation, so every scan flop takes D and
# every clock gate follows its enable.
set_case_analysis 0 [get_ports scan_en]

# ----------------------------------------------------------------------------
# On-chip variation
# ----------------------------------------------------------------------------
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05

# The SRAM has a typical view only, so its delays carry twice the derate.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x64]
set_timing_derate -late  -cell_delay 1.10 [get_lib_cells */fakeram_256x64]

# ----------------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------------
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl
set ring_clock [at_mean_arrival ring_clk]

# ----------------------------------------------------------------------------
# Ring ports
# ----------------------------------------------------------------------------
# A ring lane crosses the 12 um channel from a register of the neighbouring
# hop. Each hop gets 420 ps from its clock to a ring output pin and 420 ps from
# a ring input pin through setup, the channel 10 ps and the clock skew between
# neighbours 50 ps, which leaves 9.5 ps of the 909.5 ps after uncertainty.
# Everything but the hop's own 420 ps lies outside the port: 937.5 - 28 - 420
# = 489.5 ps.
# At the fast corner the neighbour's register reaches its pin no sooner than
# 20 ps after its clock, which may lead ours by 50 ps, so ring inputs are held
# from -30 ps and ring outputs must hold for 20 ps.
set ring_inputs  [get_ports {east_in_data* east_in_valid* west_in_data* west_in_valid*}]
set ring_outputs [get_ports {east_out_data* east_out_valid* west_out_data* west_out_valid*}]

set_input_delay  {*}$ring_clock -max 489.5 $ring_inputs
set_input_delay  {*}$ring_clock -min -30 $ring_inputs
set_output_delay {*}$ring_clock -max 489.5 $ring_outputs
set_output_delay {*}$ring_clock -min -20 $ring_outputs

# ----------------------------------------------------------------------------
# Cluster ports
# ----------------------------------------------------------------------------
# The cluster budget is 420 ps at the ring's north pins. The top's port buffer
# and its wire across the north band to the hop's north edge take up to 60 ps
# of the rest, so the hop sees 480 ps each way. That wire only adds delay, so
# the top's minimum of 0 ps stands at the hop.
set cluster_inputs  [get_ports {inject_data* inject_valid*}]
set cluster_outputs [get_ports {drop_data* drop_valid*}]

set_input_delay  {*}$ring_clock -max 480 $cluster_inputs
set_input_delay  {*}$ring_clock -min 0   $cluster_inputs
set_output_delay {*}$ring_clock -max 480 $cluster_outputs
set_output_delay {*}$ring_clock -min 0   $cluster_outputs

# ----------------------------------------------------------------------------
# Control, memory access and scan ports
# ----------------------------------------------------------------------------
# These ports meet the top's control and readback pipeline registers in the
# south band beside the hop. A register there reaches the pin within 150 ps
# of its clock, and the 50 ps neighbour skew applies, so 200 ps each way.
# Minimum delays follow the ring ports.
set south_inputs  [get_ports {ring_rst_n slot_start slot_run step_last* mem_select mem_dir mem_addr* mem_write mem_read mem_wdata* bist_mode bist_clear scan_en scan_in*}]
set south_outputs [get_ports {mem_rdata* bist_fail* scan_out*}]

set_input_delay  {*}$ring_clock -max 200 $south_inputs
set_input_delay  {*}$ring_clock -min -30 $south_inputs
set_output_delay {*}$ring_clock -max 200 $south_outputs
set_output_delay {*}$ring_clock -min -20 $south_outputs
