# ----------------------------------------------------------------------------
# top_eco_route.tcl   Detailed route, fill and extraction after the ECO repair
# ----------------------------------------------------------------------------
# Reads eco/repaired.odb, in which the nets to be rerouted have no wires and
# new guides, and routes them among the wires that the route stage left.
# NXR_ECO_FREE names instances whose pins the router found without an access
# point (DRT-1231) in an earlier attempt: the wires of their nets and of the
# nets of the cells beside them are destroyed as well before routing, so
# that the router makes those connections again. The Makefile runs this
# script again with the names that each failed attempt reports, three times
# at most.
set level   nxr_ring
set corners {SS FF}
source [file dirname [info script]]/common_setup.tcl
source [file dirname [info script]]/top_setup.tcl

set eco $build/eco
read_db $eco/repaired.odb
prepare_design
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Wires of the nets at pins without access point in an earlier attempt
# ----------------------------------------------------------------------------
set free [expr {[info exists ::env(NXR_ECO_FREE)] ? $::env(NXR_ECO_FREE) : ""}]
set freed {}
foreach name [regexp -all -inline {\S+} $free] {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "eco route: no instance $name"
  }
  set box [$inst getBBox]
  set x0 [expr {[$box xMin] - round(2.0 * $units)}]
  set x1 [expr {[$box xMax] + round(2.0 * $units)}]
  set y0 [expr {[$box yMin] - ([$box yMax] - [$box yMin])}]
  set y1 [expr {[$box yMax] + ([$box yMax] - [$box yMin])}]
  foreach other [$block getInsts] {
    if {![[$other getMaster] isCore]} continue
    set b [$other getBBox]
    if {[$b xMax] <= $x0 || [$b xMin] >= $x1 || [$b yMax] <= $y0 || [$b yMin] >= $y1} continue
    foreach iterm [$other getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ni {SIGNAL CLOCK}} continue
      if {[$net getNonDefaultRule] ne "NULL" && $other ne $inst} continue
      set wire [$net getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        lappend freed [$net getName]
      }
    }
  }
}
puts "eco route: [llength [regexp -all -inline {\S+} $free]] instances named, wires of [llength $freed] more nets destroyed"

# ----------------------------------------------------------------------------
# Trunk nets to be rerouted
# ----------------------------------------------------------------------------
# A trunk net whose pins changed has no wire, and incremental global route
# gave it guides on M4 again: they are moved up to M6 and M7, as in the route
# stage.
source [file dirname [info script]]/trunk_guides.tcl
set moved 0
foreach net [$block getNets] {
  if {[trunk_net $net] && [$net getWire] eq "NULL"} {
    set count [trunk_guides_up $net]
    puts "eco route: [$net getName] guided on M6 and M7, $count guides"
    incr moved
  }
}
puts "eco route: $moved trunk nets guided on M6 and M7"

# ----------------------------------------------------------------------------
# Detailed route and fill
# ----------------------------------------------------------------------------
detailed_route \
  -output_drc           $eco/route_drc.rpt \
  -output_maze          $eco/route_maze.log \
  -droute_end_iter      16 \
  -verbose              1
set markers [regexp -all -line {^violation type} [read [open $eco/route_drc.rpt]]]
puts "eco route: $markers markers after detailed route"

# Routing obstructions are keep-outs that a repair session may set for this
# route alone (the third ECO round of the fourth top route set one): the top
# has none of its own, so every one is taken off again.
set keepouts [llength [$block getObstructions]]
foreach obstruction [$block getObstructions] {
  odb::dbObstruction_destroy $obstruction
}
puts "eco route: $keepouts keep-outs taken off"

filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
check_placement -verbose
global_connect
check_supplies
check_macros
report_stage $eco/route.rpt
set report [open $eco/route.rpt a]
puts $report [format "%-22s %d" route_markers $markers]
puts $report [format "%-22s %d" eco_freed_nets [llength $freed]]
puts $report [format "%-22s %d" eco_keepouts_off $keepouts]
close $report

write_db  $eco/final.odb
write_def $eco/final.def

# ----------------------------------------------------------------------------
# Routed timing
# ----------------------------------------------------------------------------
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $eco/final.spef
foreach corner $corners {
  read_spef -corner $corner $eco/final.spef
}
set ::clock_tree_built 1
read_sdc_checked $root/constraints/nxr_ring.func.sdc
check_constraints
report_timing $eco/route_timing.rpt
report_clock_tree $eco/route_clock.rpt
write_verilog $eco/final.v
