# ----------------------------------------------------------------------------
# top_eco.tcl   Hold repair and reroute on the routed top
# ----------------------------------------------------------------------------
# Reads the route stage's final.odb and final.spef, repairs hold at both
# corners with the existing cells locked, and reroutes every net of a new
# cell together with the nets that the route stage's marker report names.
# The make files do not run this stage yet: its first run (run record "third
# top route") inserted 870 hold buffers, then read SS hold at -60.5 ps on
# global-route estimates of every net (against +16.0 ps extracted before it),
# and was stopped after 24 minutes in the first iteration of detailed route.
# Nothing here has reached a routed database, and the estimate after the
# repair is not yet understood.
# usage: [ECO_IN=odb] [ECO_OUT=dir] NXR_BUILD=build/nxr_ring openroad -exit flow/scripts/top_eco.tcl
set level   nxr_ring
set corners {SS FF}
source [file dirname [info script]]/common_setup.tcl
source [file dirname [info script]]/top_setup.tcl

set eco_in  [expr {[info exists ::env(ECO_IN)]  ? $::env(ECO_IN)  : "$build/final.odb"}]
set eco_out [expr {[info exists ::env(ECO_OUT)] ? $::env(ECO_OUT) : "$build/eco"}]
file mkdir $eco_out
read_db $eco_in
prepare_design
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
set ::clock_tree_built 1
read_sdc_checked $root/constraints/nxr_ring.func.sdc

# Nets named in the route stage's marker report, supplies left out
set nets {}
set text [read [open $build/route_drc.rpt]]
foreach {- srcs} [regexp -all -inline -line {^\s*srcs:(.*)$} $text] {
  foreach src [regexp -all -inline {\S+} $srcs] {
    if {[regexp {^net:(.*)$} $src -> name] && $name ni {VDD VSS} && $name ni $nets} {
      lappend nets $name
    }
  }
}
puts "eco: [llength $nets] nets with markers: $nets"
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Hold repair on extracted parasitics
# ----------------------------------------------------------------------------
# The route stage's extraction, read for each corner. Cells that exist now are
# locked while the new buffers are legalised, so that only those move.
foreach corner $corners {
  read_spef -corner $corner $build/final.spef
}
set_wire_rc -clock -layer M6
remove_fillers
set before {}
set locked {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] 1
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
global_route -start_incremental
foreach inst [$block getInsts] {
  if {[string match trunk_* [$inst getName]]} {
    set_dont_touch [get_cells [$inst getName]]
  }
}
unset_dont_use [get_lib_cells {*/HB*xp67_ASAP7_75t_L */HB*xp67_ASAP7_75t_R}]
unset_case_analysis [get_ports {scan_en test_mode}]
set_false_path -from [get_ports {scan_en test_mode}]
repair_timing -hold -hold_margin 5
unset_path_exceptions -from [get_ports {scan_en test_mode}]
read_sdc_checked $root/constraints/nxr_ring.func.sdc
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
# Every net of a new cell is rerouted as well
foreach inst [$block getInsts] {
  if {![dict exists $before [$inst getName]]} {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && [$net getName] ni $nets} {
        lappend nets [$net getName]
      }
    }
  }
}
puts "eco: [llength $nets] nets to reroute"
foreach name $nets {
  set net [$block findNet $name]
  if {$net eq "NULL"} { error "eco: net $name not found" }
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
global_route -end_incremental
estimate_parasitics -global_routing
report_timing $eco_out/eco_groute_timing.rpt
detailed_route -output_drc $eco_out/route_drc.rpt -droute_end_iter 12 -verbose 1
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
global_connect
write_db $eco_out/final.odb
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $eco_out/final.spef
foreach corner $corners {
  read_spef -corner $corner $eco_out/final.spef
}
report_timing $eco_out/eco_timing.rpt
