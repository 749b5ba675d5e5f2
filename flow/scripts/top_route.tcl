# ----------------------------------------------------------------------------
# top_route.tcl   Detailed routing and fill of the top
# ----------------------------------------------------------------------------

set level   nxr_ring
set corners {SS FF}
source [file dirname [info script]]/common_setup.tcl
source [file dirname [info script]]/top_setup.tcl

read_db $build/groute.odb
prepare_design
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
set ::clock_tree_built 1
read_sdc_checked $root/constraints/nxr_ring.func.sdc
set_wire_rc -clock -layer M6

# ----------------------------------------------------------------------------
# Trunk width on M5
# ----------------------------------------------------------------------------
# The tree stage gives the trunk double width on M5 to M7. On M5, where the
# hops' clock pins are 24 nm wide, the double-width wires left about 80
# non-rectangular shapes (the deck's RECTONLY rule) that seven iterations of
# detailed route did not remove. The trunk is routed at the default width on
# M5, with double spacing, and double width on M6 and M7 as the plan has it.
set trunk_rule [[ord::get_db_block] findNonDefaultRule trunk_rule]
if {$trunk_rule eq "NULL"} {
  error "the tree stage's trunk_rule is missing"
}
set m5_rule [$trunk_rule getLayerRule [[ord::get_db_tech] findLayer M5]]
$m5_rule setWidth [[[ord::get_db_tech] findLayer M5] getWidth]

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------
# The router keeps a marker report of every iteration (route_drc.rpt-N.rpt),
# but writes them only when detailed route ends; the log's marker count per
# iteration is what shows a stalling route while it runs. The iterations are
# bounded: in the third top route, once below a hundred markers each one took
# 10 to 15 minutes at twelve threads, and the markers that remain go to
# sign-off's DRC.
detailed_route \
  -output_drc           $build/route_drc.rpt \
  -output_maze          $build/route_maze.log \
  -drc_report_iter_step 1 \
  -droute_end_iter      16 \
  -verbose              1

check_antennas -report_file $build/route_antennas.rpt
write_db $build/route.odb

# Markers that remain do not stop the stage: the top goes on to fill, GDS and
# sign-off, whose DRC check then fails on them, and route.rpt counts them.
set markers [regexp -all -line {^violation type} [read [open $build/route_drc.rpt]]]
puts "route: $markers markers after detailed route"

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------
# Plain fill of every flavour, as in the hop.
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
check_placement -verbose
global_connect

# ----------------------------------------------------------------------------
# Checks and database
# ----------------------------------------------------------------------------
check_supplies
check_macros
report_stage $build/route.rpt
set report [open $build/route.rpt a]
puts $report [format "%-22s %d" route_markers $markers]
close $report

write_db  $build/final.odb
write_def $build/final.def

# ----------------------------------------------------------------------------
# Routed timing
# ----------------------------------------------------------------------------
# The hops' own parasitics are inside their views, so only the top's wires
# are extracted here.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/final.spef
foreach corner $corners {
  read_spef -corner $corner $build/final.spef
}
check_constraints
report_timing $build/route_timing.rpt
report_clock_tree $build/route_clock.rpt
write_verilog $build/final.v
