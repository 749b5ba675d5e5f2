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
# Trunk on M6 and M7
# ----------------------------------------------------------------------------
# Under every M7 strap the grid's M2-to-M7 stacks land on M6 at every rail,
# 54 nm tall and 0.27 um apart. Between two landings there is 216 nm, and a
# 0.16 um wire with 72 nm on either side needs 304: no trunk net at the tree
# stage's width can cross a strap on M6. Global route therefore put every
# trunk net on M4 at its minimum width, 20 ohm/um against M6's 12 at the
# minimum (the platform's wire values), and the routed trunk took about
# 400 ps to the hops' clock pins where the tree stage, which estimates the
# clock on M6, expected 305 (run record "trunk rebuild"). The trunk keeps
# its 72 nm spacing, takes M6 at its minimum width, which passes between the
# landings, and M7 at 0.16 um, which runs between the straps.
set m6_rule [$trunk_rule getLayerRule [[ord::get_db_tech] findLayer M6]]
$m6_rule setWidth [[[ord::get_db_tech] findLayer M6] getWidth]

# The trunk's guides are moved up to M6 and M7 (trunk_guides.tcl).
source [file dirname [info script]]/trunk_guides.tcl
# The taps' nets count as trunk: they carry the tree builder's rule, not
# trunk_rule, and tap 0's runs 78 um east and 59 um north to the west
# turnaround's gates, the latest branch of the rebuilt trunk.
set moved 0
foreach net [[ord::get_db_block] getNets] {
  if {[trunk_net $net]} {
    set count [trunk_guides_up $net]
    puts "route: [$net getName] guided on M6 and M7, $count guides"
    incr moved
  }
}
puts "route: $moved trunk nets guided on M6 and M7"
if {$moved < 28} {
  error "route: only $moved trunk nets found, 28 expected"
}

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
