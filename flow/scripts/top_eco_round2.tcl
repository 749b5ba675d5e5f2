# ----------------------------------------------------------------------------
# top_eco_round2.tcl   Second ECO round on the Vt stage's routed top
# ----------------------------------------------------------------------------
# Reads eco_vt/final.odb with its extraction at both corners and mends what
# sign-off of that database found (run record "ECO stage"):
#   - a leaf clock buffer whose registers stand in two groups 110 um apart:
#     the far group gets a buffer of its own, half-way to it;
#   - 144 hold cells (HB1xp67) that the first round's repair_design used as
#     repeaters on scan nets, where slew reached 0.534 ns against 0.32: they
#     become buffers and the nets are repaired again with hold cells barred;
#   - hold at FF, -8.3 ps at three control-pipeline paths.
# Cells whose master changes only in Vt stay where they are; every other
# cell that is new, moved or of another cell keeps its neighbours' nets for
# rerouting, as in the first round (top_eco.tcl). The result, written under
# round2/, is routed by top_eco_route.tcl with NXR_BUILD set to that folder.
set level   nxr_ring
set corners {SS FF}
source [file dirname [info script]]/common_setup.tcl
source [file dirname [info script]]/top_setup.tcl

set source_db $build/eco_vt
set eco       $build/round2/eco
file mkdir $eco
read_db $source_db/final.odb
prepare_design
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
foreach corner $corners {
  read_spef -corner $corner $source_db/final.spef
}
set ::clock_tree_built 1
read_sdc_checked $root/constraints/nxr_ring.func.sdc
# Every net but the new ones has its extraction. Leaf clock nets lie mostly
# on M2 to M5, not on the trunk's M6, so M3 is set for any clock estimate.
# In this round's run the resizer made no estimate, though: it timed the new
# nets by wire load (EST-0027), so the wires of new nets are unseen until
# the route session extracts them.
set_wire_rc -clock -layer M3
set block [ord::get_db_block]
set db    [ord::get_db]
set units [$block getDbUnitsPerMicron]
report_timing $eco/eco_before_timing.rpt

# ----------------------------------------------------------------------------
# Nets to reroute
# ----------------------------------------------------------------------------
# Nets named in the first round's marker report, supplies left out
set marked {}
set report [open $build/eco/route_drc.rpt]
set text [read $report]
close $report
foreach {- sources} [regexp -all -inline -line {^\s*srcs:(.*)$} $text] {
  foreach source [regexp -all -inline {\S+} $sources] {
    if {[regexp {^net:(.*)$} $source -> name] && $name ni {VDD VSS} && $name ni $marked} {
      lappend marked $name
    }
  }
}
puts "eco: [llength $marked] nets with router markers: $marked"

proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}
set before {}
foreach net [$block getNets] {
  if {[$net getSigType] in {SIGNAL CLOCK}} {
    dict set before [$net getName] [net_pins $net]
  }
}

remove_fillers
set locked {}
set placed {}
foreach inst [$block getInsts] {
  dict set placed [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked [$inst getName]
  }
}
set_dont_touch [get_cells trunk_*]
global_route -start_incremental

# ----------------------------------------------------------------------------
# Leaf clock buffers with a far group of registers
# ----------------------------------------------------------------------------
# The first round moved each far leaf to the middle of its registers. Where
# they stand in two groups, the middle serves neither: in the first round's
# database clkbuf_3_6_0_gated_clk_7 drives nine registers beside it and two
# 110 um west, whose clock pins have 93.6 ps of slew at TT against 60. The
# registers more than 60 um from their leaf get a buffer of the leaf's cell,
# on the leaf's net and half-way between the leaf and their middle. Clock
# gates are left on their leaf: the buffer's stage would delay every
# register behind the gate (a first run of this round split the leaf of
# u_sequencer.u_access_gate, and hold at FF then missed by 8.2 ps on the
# loader's paths into the sequencer).
set split 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set driver ""
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } elseif {[[$iterm getMTerm] getName] eq "CLK" && ![string match ICG* [[[$iterm getInst] getMaster] getName]]} {
      lappend sinks $iterm
    }
  }
  if {$driver eq "" || ![string match clkbuf_* [$driver getName]] || [$net getNonDefaultRule] ne "NULL"} continue
  lassign [[$driver findITerm Y] getAvgXY] - driver_x driver_y
  set far {}
  set sum_x 0.0
  set sum_y 0.0
  foreach iterm $sinks {
    lassign [$iterm getAvgXY] - x y
    if {abs($x - $driver_x) + abs($y - $driver_y) > 60.0 * $units} {
      lappend far $iterm
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
    }
  }
  if {![llength $far]} continue
  set mid_x [expr {$sum_x / [llength $far]}]
  set mid_y [expr {$sum_y / [llength $far]}]
  foreach iterm $far {
    lassign [$iterm getAvgXY] - x y
    if {abs($x - $mid_x) + abs($y - $mid_y) > 30.0 * $units} {
      error "eco: the far registers of [$driver getName] are not one group"
    }
  }
  set at_x [expr {($driver_x + $mid_x) / 2.0 / $units}]
  set at_y [expr {($driver_y + $mid_y) / 2.0 / $units}]
  # Made in the database, which the timer follows; the supply pins are
  # joined by global_connect in the route session.
  set name   [$driver getName]_far
  set buffer [odb::dbInst_create $block [$driver getMaster] $name]
  set far_net [odb::dbNet_create $block [$net getName]_far]
  $far_net setSigType CLOCK
  [$buffer findITerm A] connect $net
  foreach iterm $far {
    $iterm disconnect
    $iterm connect $far_net
  }
  [$buffer findITerm Y] connect $far_net
  $buffer setLocation [expr {round($at_x * $units)}] [expr {round($at_y * $units)}]
  $buffer setPlacementStatus PLACED
  puts [format "eco: %s drives %d of its registers from (%.1f, %.1f)" $name [llength $far] $at_x $at_y]
  incr split
}
puts "eco: $split leaf clock buffers split"

# ----------------------------------------------------------------------------
# Hold cells used as repeaters
# ----------------------------------------------------------------------------
# Each becomes the buffer of the same Vt with the weakest drive that the flow
# allows (BUFx2), which repair_design may then size up; removing them with
# remove_buffers stops the incremental global router (GRT-0703). The new
# cell has other pins and another width, so it is freed and its nets are
# rerouted below.
set repeaters {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match wire* [$inst getName]] && [regexp {^HB[0-9]xp67_ASAP7_75t_(L|R|SL)$} $master -> vt]} {
    set buffer [$db findMaster BUFx2_ASAP7_75t_$vt]
    if {$buffer eq "NULL"} {
      error "eco: no BUFx2 of Vt $vt"
    }
    $inst swapMaster $buffer
    lappend repeaters [$inst getName]
  }
}
puts "eco: [llength $repeaters] hold cells used as repeaters are buffers again"

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
# As in the first round: scan enable and test mode are free for repair_design
# and their own paths cut for timing repair; setup before hold. Hold cells
# are freed only for hold repair.
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design -slew_margin 20
set_false_path -from [get_ports {scan_en test_mode}]
repair_timing -setup -setup_margin 3 -verbose
unset_dont_use [get_lib_cells {*/HB*xp67_ASAP7_75t_L */HB*xp67_ASAP7_75t_R}]
repair_timing -hold -hold_margin 5 -verbose

# An endpoint that hold repair left (RSZ-0064) gets a delay cell at its pin.
set mended 0
foreach path [find_timing_paths -path_delay min -group_path_count 20 -endpoint_path_count 1 -slack_max 0.0] {
  set pin [get_property $path endpoint]
  set net [get_full_name [get_nets -of_objects $pin]]
  insert_buffer -buffer_cell HB2xp67_ASAP7_75t_R -net $net -load_pins $pin \
    -buffer_name eco_hold_$mended -net_name eco_hold_net_$mended
  incr mended
}
puts "eco: $mended hold endpoints mended by a delay cell"
unset_path_exceptions -from [get_ports {scan_en test_mode}]
read_sdc_checked $root/constraints/nxr_ring.func.sdc

# ----------------------------------------------------------------------------
# Placement of new and changed cells
# ----------------------------------------------------------------------------
# A cell of another family (another function or drive, or a hold cell for a
# buffer) has other pins and may have another width, so it is freed and its
# nets rerouted; a Vt swap keeps footprint and pins and stays locked.
proc cell_family {master} {
  regsub {_ASAP7_75t_(L|R|SL)$} $master {} family
  return $family
}
set swapped 0
set changed {}
foreach name $locked {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} continue
  set old_master [lindex [dict get $placed $name] 0]
  set new_master [[$inst getMaster] getName]
  if {$new_master eq $old_master} continue
  incr swapped
  if {[cell_family $new_master] ne [cell_family $old_master]} {
    $inst setPlacementStatus PLACED
    lappend changed $inst
  }
}
puts "eco: $swapped cells changed master, [llength $changed] of them to another cell"
detailed_placement
foreach name $locked {
  set inst [$block findInst $name]
  if {$inst ne "NULL"} {
    $inst setPlacementStatus PLACED
  }
}
check_placement -verbose

set touched {}
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $placed $name]} {
    lappend touched $inst
  } elseif {[lrange [dict get $placed $name] 1 2] ne [$inst getLocation]} {
    lappend touched $inst
    incr moved
  } elseif {$inst in $changed} {
    lappend touched $inst
  }
}
puts "eco: [llength $touched] cells new, moved or changed, $moved of them moved"

# The cells beside them, within 0.5 um across and one row up or down
proc row_index {block} {
  set index {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isCore]} continue
    set box [$inst getBBox]
    dict lappend index [$box yMin] [list [$box xMin] [$box xMax] $inst]
  }
  return $index
}
proc neighbours {index insts units} {
  set reach_x [expr {round(0.5 * $units)}]
  set found {}
  foreach inst $insts {
    set box [$inst getBBox]
    set x0 [expr {[$box xMin] - $reach_x}]
    set x1 [expr {[$box xMax] + $reach_x}]
    set height [expr {[$box yMax] - [$box yMin]}]
    foreach y [list [expr {[$box yMin] - $height}] [$box yMin] [$box yMax]] {
      if {![dict exists $index $y]} continue
      foreach entry [dict get $index $y] {
        lassign $entry left right other
        if {$right > $x0 && $left < $x1} {
          dict set found [$other getName] $other
        }
      }
    }
  }
  return [dict values $found]
}
set beside_nets {}
foreach inst [neighbours [row_index $block] $touched $units] {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ni {SIGNAL CLOCK}} continue
    if {[$net getNonDefaultRule] ne "NULL"} continue
    dict set beside_nets [$net getName] 1
  }
}
foreach inst $touched {
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      dict set beside_nets [[$iterm getNet] getName] 1
    }
  }
}

set reroute {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {SIGNAL CLOCK}} continue
  set name [$net getName]
  if {![dict exists $before $name] || [dict get $before $name] ne [net_pins $net] || $name in $marked
      || [dict exists $beside_nets $name]} {
    lappend reroute $name
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
}
puts "eco: [llength $reroute] nets to reroute"
global_route -end_incremental -congestion_report_file $eco/congestion.rpt

set unguided {}
foreach name $reroute {
  set net [$block findNet $name]
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && ![llength [$net getGuides]]} {
    lappend unguided $name
  }
}
if {[llength $unguided]} {
  error "eco: [llength $unguided] nets to reroute have no guides: [lrange $unguided 0 9]"
}
set report [open $eco/repair.rpt w]
puts $report [format "%-22s %d" eco_leaves_split $split]
puts $report [format "%-22s %d" eco_repeaters_swapped [llength $repeaters]]
puts $report [format "%-22s %d" eco_hold_mended $mended]
puts $report [format "%-22s %d" eco_master_changes $swapped]
puts $report [format "%-22s %d" eco_touched_cells [llength $touched]]
puts $report [format "%-22s %d" eco_moved_cells $moved]
puts $report [format "%-22s %d" eco_rerouted_nets [llength $reroute]]
close $report
global_connect
report_timing $eco/eco_repaired_timing.rpt
write_db $eco/repaired.odb
