# ----------------------------------------------------------------------------
# top_groute.tcl   Global route and repair of the top
# ----------------------------------------------------------------------------

set level   nxr_ring
set corners {SS FF}
source [file dirname [info script]]/common_setup.tcl
source [file dirname [info script]]/top_setup.tcl

read_db $build/cts.odb
prepare_design
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
set ::clock_tree_built 1
read_sdc_checked $root/constraints/nxr_ring.func.sdc
set_wire_rc -clock -layer M6

# ----------------------------------------------------------------------------
# Layers
# ----------------------------------------------------------------------------
# Signals use M2 to M7; M8 and M9 carry power only. Clock wires keep to M4 and
# above. With the clock on M5 to M7 only, every horizontal clock wire of the
# control pipeline's gated trees had to share M6 in the 10.8 um south band,
# and global route did not converge in 100 iterations; with M4 as well and a
# reduction of 0.10 it ended without overflow. The top uses about a tenth of
# its routing, so the smaller reduction costs nothing elsewhere.
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.10

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------
# With pin access computed ahead of it, global route had not converged after
# 80 iterations; without, it converged after 5. The stage goes on with any
# overflow that remains, which the detailed router's markers then show.
global_route \
  -congestion_iterations  30 \
  -congestion_report_file $build/congestion.rpt \
  -allow_congestion \
  -verbose
estimate_parasitics -global_routing
report_timing $build/groute_timing.rpt

# ----------------------------------------------------------------------------
# Repair on global-route parasitics
# ----------------------------------------------------------------------------
# The trunk keeps its buffers. Scan enable and test mode are free, so that
# repair_design sees their nets too, and their own paths are cut for timing
# repair, as after the tree.
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match trunk_* [$inst getName]]} {
    set_dont_touch [get_cells [$inst getName]]
  }
}
# The hold cells are freed after repair_design, so that it buffers with
# buffers: the first ECO round's repair_design used 144 HB1xp67 as repeaters
# on scan nets, where slew then reached 0.534 ns against 0.32 (run record
# "ECO stage"). Setup takes 20 ps of margin, since the routed extraction took
# up to 15 ps more than this estimate in the fourth top route.
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design
set_false_path -from [get_ports {scan_en test_mode}]
repair_timing -setup -setup_margin 20 -repair_tns 100
unset_dont_use [get_lib_cells {*/HB*xp67_ASAP7_75t_L */HB*xp67_ASAP7_75t_R}]

# Hold of the cluster inject inputs into the hops. Against the SDC's own
# reference register, the hops' clock pins arrive 12 ps and that register
# 48 ps earlier at FF once routed than global route estimates here: in the
# third top route a path with 25 ps of hold slack at this point missed by
# 12.6 ps at sign-off, and 1,347 such endpoints missed. For this repair
# only, those inputs change 40 ps earlier than the SDC allows, with the SDC's
# reference pin; the SDC's own delay is put back before it is read again.
set reference_keys [array names ::clock_arrival::chosen ring_clk,*]
if {[llength $reference_keys] != 1} {
  error "expected one reference register of ring_clk from the SDC, found [llength $reference_keys]"
}
set reference [list -clock ring_clk -reference_pin $::clock_arrival::chosen([lindex $reference_keys 0])]
puts "groute: cluster inputs repaired against [get_full_name $::clock_arrival::chosen([lindex $reference_keys 0])]"
set cluster_inputs [get_ports {cluster*_inject_data cluster*_inject_valid}]
set_input_delay {*}$reference -min -40 $cluster_inputs
# The hold margin of 12 ps covers the 8.3 ps by which control-pipeline paths
# missed hold at FF once routed (run record "ECO stage").
repair_timing -hold  -hold_margin  12
set_input_delay {*}$reference -min 0 $cluster_inputs
unset_path_exceptions -from [get_ports {scan_en test_mode}]
read_sdc_checked $root/constraints/nxr_ring.func.sdc
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $build/congestion_repair.rpt
estimate_parasitics -global_routing
report_timing $build/groute_repair_timing.rpt
write_db $build/groute.odb

