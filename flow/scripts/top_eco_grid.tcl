# ----------------------------------------------------------------------------
# top_eco_grid.tcl   Wider M8 and M9 straps on the routed top
# ----------------------------------------------------------------------------
# The summed clock-buffer drop missed its 1.6% under hop 6 in the run record
# "skew trim": 8.35 mV of the top's grid under the hop and 2.10 mV inside
# it. The top carries only power on M8 and M9, so their straps can widen on
# the routed database without touching a signal wire, as the specification's
# grid may gain straps. The grid stage lays them 1.6 um wide at a pair pitch
# of 6.25 um; this stage widens every such strap about its own centre line
# to the technology's maximum width of 2.0 um on those layers, where the
# spacing table asks 1.0 um beside a wide wire and 1.125 um remain. The vias
# stay. The stage then extracts and times the result at SS and FF and writes
# the database, DEF, extraction and netlist, with the source round's marker
# report, since no signal wire changes.
#
# Inputs:  NXR_ECO_SOURCE.{odb,spef}, the source's route_drc.rpt
# Outputs: $build/eco/final.{odb,def,spef,v}, route.rpt, route_timing.rpt,
#          route_clock.rpt, route_drc.rpt, grid.rpt
set level   nxr_ring
set corners {SS FF}
source [file dirname [info script]]/common_setup.tcl
source [file dirname [info script]]/top_setup.tcl

if {![info exists ::env(NXR_ECO_SOURCE)]} {
  error "grid: NXR_ECO_SOURCE names no routed database"
}
set source $::env(NXR_ECO_SOURCE)
set eco    $build/eco
file mkdir $eco

# The grid stage's strap width on M8 and M9 (top_pdn.tcl), and the width
# that they take here
set old_width 1.6
set new_width 2.0

read_db $source.odb
prepare_design
set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]
set units [$block getDbUnitsPerMicron]
set old   [expr {round($old_width * $units)}]
set new   [expr {round($new_width * $units)}]

foreach name {M8 M9} {
  set layer [$tech findLayer $name]
  set limit [$layer getMaxWidth]
  if {$limit > 0 && $new > $limit} {
    error "grid: $new_width um exceeds the maximum width of $name ([expr {$limit / double($units)}] um)"
  }
}

# Every strap of the two supplies on M8 and M9 that is the grid stage's
# width across
set widened {M8 0 M9 0}
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  foreach swire [$net getSWires] {
    set straps {}
    foreach box [$swire getWires] {
      if {[$box isVia]} continue
      set layer [$box getTechLayer]
      if {[$layer getName] ni {M8 M9}} continue
      set dx [expr {[$box xMax] - [$box xMin]}]
      set dy [expr {[$box yMax] - [$box yMin]}]
      if {[$layer getName] eq "M8" && $dy == $old && $dx > $old} {
        lappend straps [list $box $layer y]
      } elseif {[$layer getName] eq "M9" && $dx == $old && $dy > $old} {
        lappend straps [list $box $layer x]
      }
    }
    set grow [expr {($new - $old) / 2}]
    foreach item $straps {
      lassign $item box layer across
      set x0 [$box xMin]
      set y0 [$box yMin]
      set x1 [$box xMax]
      set y1 [$box yMax]
      if {$across eq "y"} {
        set y0 [expr {$y0 - $grow}]
        set y1 [expr {$y1 + $grow}]
      } else {
        set x0 [expr {$x0 - $grow}]
        set x1 [expr {$x1 + $grow}]
      }
      odb::dbSBox_destroy $box
      odb::dbSBox_create $swire $layer $x0 $y0 $x1 $y1 STRIPE
      dict incr widened [$layer getName]
    }
  }
}
puts "grid: [dict get $widened M8] M8 and [dict get $widened M9] M9 straps widened from $old_width to $new_width um"
if {![dict get $widened M8] || ![dict get $widened M9]} {
  error "grid: no strap of $old_width um found on M8 or M9"
}
check_supplies

set report [open $eco/grid.rpt w]
puts $report [format "%-22s %s" source $source]
puts $report [format "%-22s %d straps, %.3f to %.3f um" M8 [dict get $widened M8] $old_width $new_width]
puts $report [format "%-22s %d straps, %.3f to %.3f um" M9 [dict get $widened M9] $old_width $new_width]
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

file copy -force [file dirname $source]/route_drc.rpt $eco/route_drc.rpt
set markers [regexp -all -line {^violation type} [read [open $eco/route_drc.rpt]]]
report_stage $eco/route.rpt
set report [open $eco/route.rpt a]
puts $report [format "%-22s %d (the source round's; no signal wire changed)" route_markers $markers]
close $report
