# ----------------------------------------------------------------------------
# hop_route.tcl   Global and detailed routing and fill of the hop
# ----------------------------------------------------------------------------

set level   nxr_hop
set corners {SS FF}
source [file dirname [info script]]/common_setup.tcl

read_db $build/cts.odb
prepare_design
set ::clock_tree_built 1
read_sdc_checked $root/constraints/nxr_hop.func.sdc
set_wire_rc -clock -layer M5

# ----------------------------------------------------------------------------
# Layers
# ----------------------------------------------------------------------------
# Signals stay on M2 to M6, the partition's layers. The clock keeps to M4 and
# above, as the tree was estimated on M5.
set_routing_layers -signal M2-M6 -clock M4-M6
set_global_routing_layer_adjustment M2-M6 0.25

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------
# Global route stops with an error while any edge is over capacity.
pin_access
global_route \
  -congestion_iterations  50 \
  -congestion_report_file $build/congestion.rpt \
  -verbose
estimate_parasitics -global_routing
report_timing $build/groute_timing.rpt

# ----------------------------------------------------------------------------
# Repair on global-route parasitics
# ----------------------------------------------------------------------------
# Scan enable is free and its own paths are cut, as after the tree, so that
# the shift paths get hold repair too.
unset_dont_use [get_lib_cells {*/HB*xp67_ASAP7_75t_L */HB*xp67_ASAP7_75t_R}]
repair_design
unset_case_analysis [get_ports scan_en]
set_false_path -from [get_ports scan_en]
repair_timing -setup -setup_margin 10 -repair_tns 100
# The hold margin covers what the routed layout and flat timing at the top
# take off the global-route estimate: 8 ps left +1.7 ps routed and -2.5 ps
# flat on the collar's SRAM inputs (run record "third ECO round").
repair_timing -hold  -hold_margin  14
unset_path_exceptions -from [get_ports scan_en]
set_case_analysis 0 [get_ports scan_en]
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $build/congestion_repair.rpt
estimate_parasitics -global_routing
report_timing $build/groute_repair_timing.rpt
write_db $build/groute.odb

# ----------------------------------------------------------------------------
# Antennas
# ----------------------------------------------------------------------------
# The ASAP7 technology file has no antenna rules, so the check only confirms
# that nothing is found.
check_antennas

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------
detailed_route \
  -output_drc           $build/route_drc.rpt \
  -output_maze          $build/route_maze.log \
  -droute_end_iter      64 \
  -verbose              1

check_antennas -report_file $build/route_antennas.rpt

# The routed database is kept before fill, so a failure after this point
# does not cost the detailed route.
write_db $build/route.odb

# The router's last count of markers must be zero.
set markers [regexp -all -line {^violation type} [read [open $build/route_drc.rpt]]]
puts "route: $markers markers after detailed route"
if {$markers} {
  write_db $build/route_failed.odb
  error "detailed route left $markers markers"
}

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------
# Plain fill only: decap cells placed after routing can break spacing to the
# finished wires. The one-site filler closes every gap, so every row is full.
# Each threshold flavour has its own implant, so the fill of every flavour is
# offered; with LVT fill alone the placer finds none for the RVT gaps
# (DPL-0050).
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
check_placement -verbose
global_connect

# ----------------------------------------------------------------------------
# Checks and database
# ----------------------------------------------------------------------------
check_supplies
check_macros
report_stage $build/route.rpt

# Extraction drops the router's patches, so the database and the DEF are
# written first. The ECO stage (hop_eco.tcl) reads them and writes final.*.
write_db  $build/routed.odb
write_def $build/routed.def

# ----------------------------------------------------------------------------
# Routed timing
# ----------------------------------------------------------------------------
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/routed.spef
foreach corner $corners {
  read_spef -corner $corner $build/routed.spef
}
check_constraints
report_timing $build/route_timing.rpt
report_clock_tree $build/route_clock.rpt
