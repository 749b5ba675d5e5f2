# ----------------------------------------------------------------------------
# nxr_hop.shift.sdc   Hop partition constraints, scan shift mode
# ----------------------------------------------------------------------------

# ----------------------------------------------------------------------------
# Ring clock
# ----------------------------------------------------------------------------
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 28 [get_clocks ring_clk]
set_clock_uncertainty -hold  8  [get_clocks ring_clk]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------
# Scan enable is high while shifting, so every scan flop takes SI and every
# clock gate is open.
set_case_analysis 1 [get_ports scan_en]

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
# Scan ports
# ----------------------------------------------------------------------------
# Chain c leaves one hop at scan_out[c] and enters the next at scan_in[c]
# through the south band. Each hop gets 4,000 ps from its clock to scan_out and
# 4,000 ps from scan_in through setup, and the link between the hops 1,000 ps
# with the 50 ps neighbour skew, which leaves 972 ps of the 9,972 ps after
# uncertainty. Everything but the hop's own 4,000 ps lies outside the port:
# 10,000 - 28 - 4,000 = 5,972 ps.
# Hold follows the ring ports: inputs are held from -30 ps and outputs must
# hold for 20 ps.
set scan_inputs  [get_ports scan_in*]
set scan_outputs [get_ports scan_out*]

set_input_delay  {*}$ring_clock -max 5972 $scan_inputs
set_input_delay  {*}$ring_clock -min -30  $scan_inputs
set_output_delay {*}$ring_clock -max 5972 $scan_outputs
set_output_delay {*}$ring_clock -min -20  $scan_outputs

# ----------------------------------------------------------------------------
# Functional ports
# ----------------------------------------------------------------------------
# Functional ports keep their functional budgets, which the shift period
# covers many times over.
set ring_inputs  [get_ports {east_in_data* east_in_valid* west_in_data* west_in_valid*}]
set ring_outputs [get_ports {east_out_data* east_out_valid* west_out_data* west_out_valid*}]

set_input_delay  {*}$ring_clock -max 489.5 $ring_inputs
set_input_delay  {*}$ring_clock -min -30 $ring_inputs
set_output_delay {*}$ring_clock -max 489.5 $ring_outputs
set_output_delay {*}$ring_clock -min -20 $ring_outputs

set cluster_inputs  [get_ports {inject_data* inject_valid*}]
set cluster_outputs [get_ports {drop_data* drop_valid*}]

set_input_delay  {*}$ring_clock -max 480 $cluster_inputs
set_input_delay  {*}$ring_clock -min 0   $cluster_inputs
set_output_delay {*}$ring_clock -max 480 $cluster_outputs
set_output_delay {*}$ring_clock -min 0   $cluster_outputs

set south_inputs  [get_ports {ring_rst_n slot_start slot_run step_last* mem_select mem_dir mem_addr* mem_write mem_read mem_wdata* bist_mode bist_clear scan_en}]
set south_outputs [get_ports {mem_rdata* bist_fail*}]

set_input_delay  {*}$ring_clock -max 200 $south_inputs
set_input_delay  {*}$ring_clock -min -30 $south_inputs
set_output_delay {*}$ring_clock -max 200 $south_outputs
set_output_delay {*}$ring_clock -min -20 $south_outputs
