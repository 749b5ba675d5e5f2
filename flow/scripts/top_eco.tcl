# ----------------------------------------------------------------------------
# top_eco.tcl   Repair on the routed top
# ----------------------------------------------------------------------------
# Reads the route stage's final.odb with its extraction at both corners and
# repairs what global-route estimates could not see: slew, setup and hold.
# The cells that exist are locked while the new ones are legalized. The wires
# of the nets whose pins changed, of the nets that the route stage's marker
# report names, and of the nets of the cells beside every new, moved or
# resized cell are destroyed; global routing gives them new guides. The
# result, eco/repaired.odb, is routed by top_eco_route.tcl.
# The same script makes a second round on the first's routed database
# (NXR_ECO_SOURCE, with NXR_BUILD set to the round's own folder).
# Its run in the run record "fourth top route" (then one session with the
# detailed route) moved 10 leaf clock buffers, swapped trunk_half_0 to LVT,
# buffered 130 nets for slew, swapped 2,493 cells' Vt for setup, added 7 hold
# buffers, freed every cell whose master changed (52 moved) and rerouted only
# the 427 nets whose pins changed or moved. Detailed route began with 5,620
# markers, where new cells met the wires of their neighbours, and stopped in
# its third iteration with DRT-1231: the SI pin of
# u_control_pipe.hop_slot_start[6] had no access point. The trunk's west and
# east halves now start at trunk_middle_0 and trunk_middle_1.
set level   nxr_ring
set corners {SS FF}
source [file dirname [info script]]/common_setup.tcl
source [file dirname [info script]]/top_setup.tcl
source [file dirname [info script]]/top_clock_flavours.tcl
source [file dirname [info script]]/eco_markers.tcl

# NXR_ECO_SOURCE names the routed database, SPEF and marker report that a
# round repairs: the route stage's final by default, or an earlier round's
# eco/final, with NXR_BUILD set to the round's own folder.
set source [expr {[info exists ::env(NXR_ECO_SOURCE)] ? $::env(NXR_ECO_SOURCE) : "$build/final"}]
set eco $build/eco
file mkdir $eco
read_db $source.odb
prepare_design
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
foreach corner $corners {
  read_spef -corner $corner $source.spef
}
set ::clock_tree_built 1
read_sdc_checked $root/constraints/nxr_ring.func.sdc
set_wire_rc -clock -layer M6
set block [ord::get_db_block]
report_timing $eco/eco_before_timing.rpt

# ----------------------------------------------------------------------------
# Nets to reroute
# ----------------------------------------------------------------------------
# Nets named in the source's marker report, supplies left out, and keep-outs
# over the supply landings at its markers (eco_markers.tcl)
set marked   [eco_markers $block [file dirname $source]/route_drc.rpt eco]
set keepouts $::eco_markers_keepouts

# The pins of every signal net before the repair, so that a net whose pins
# change (a new buffer, a removed one, a moved load) is found afterwards.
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

# ----------------------------------------------------------------------------
# Repair on extracted parasitics
# ----------------------------------------------------------------------------
# As in the earlier stages, the trunk keeps its buffers, scan enable and test
# mode are free for repair_design and their own paths cut for timing repair.
# Setup comes before hold, so that hold repair does not undo setup margin.
remove_fillers
set locked {}
set placed {}
foreach inst [$block getInsts] {
  dict set placed [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
  if {[string match trunk_* [$inst getName]]} {
    set_dont_touch [get_cells [$inst getName]]
  }
}
global_route -start_incremental

# ----------------------------------------------------------------------------
# Leaf clock buffers far from their registers
# ----------------------------------------------------------------------------
# The tree stage moves a leaf buffer to its registers only when every load is
# a register or gate. A leaf that also drives one of the builder's dummy
# loads (clkload*) was left in place: in the fourth top route such a leaf
# stood 70 um north of its eleven control-pipeline registers in the south
# band, whose clock pins then had 200 ps of slew at TT against 60. Here the
# leaf and its dummy loads move to the middle of the registers.
proc leaf_far {net units} {
  set driver ""
  set sinks  {}
  set dummies {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal]} {
      set driver $inst
    } elseif {[string match clkload* [$inst getName]]} {
      lappend dummies $inst
    } elseif {[[$iterm getMTerm] getName] eq "CLK"} {
      lappend sinks $iterm
    } else {
      return {}
    }
  }
  if {$driver eq "" || ![string match clkbuf_* [$driver getName]] || ![llength $sinks]} {
    return {}
  }
  lassign [$driver getLocation] driver_x driver_y
  set far 0.0
  set sum_x 0.0
  set sum_y 0.0
  foreach iterm $sinks {
    lassign [$iterm getAvgXY] found x y
    set far   [expr {max($far, abs($x - $driver_x) + abs($y - $driver_y))}]
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  if {$far <= 30.0 * $units} {
    return {}
  }
  return [list $driver $dummies [expr {round($sum_x / [llength $sinks])}] [expr {round($sum_y / [llength $sinks])}] [llength $sinks] $far]
}
set units [$block getDbUnitsPerMicron]
set freed {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set far [leaf_far $net $units]
  if {![llength $far]} continue
  lassign $far driver dummies x y count distance
  puts [format "eco: leaf %s and %d dummy loads moved to (%.1f, %.1f), %d registers up to %.1f um away" \
    [$driver getName] [llength $dummies] [expr {$x / double($units)}] [expr {$y / double($units)}] $count [expr {$distance / $units}]]
  foreach inst [concat [list $driver] $dummies] {
    $inst setPlacementStatus PLACED
    $inst setLocation $x $y
    lappend freed $inst
  }
}
puts "eco: [llength $freed] clock cells moved to their registers"

# ----------------------------------------------------------------------------
# Trunk halves
# ----------------------------------------------------------------------------
# Routed, the two halves of the trunk need not be equal: in the fourth top
# route hops 0 to 3 had their clock 17 ps before hops 4 to 7 at SS, over the
# 15 ps that the trunk's leaves may differ. The earlier half's buffer then
# takes the LVT flavour of the same cell, which has the same footprint and
# pins, so no wire changes.
proc half_mean {hops} {
  set total 0.0
  foreach hop $hops {
    set total [expr {$total + [get_property [get_pins u_hop$hop/ring_clk] arrival_max_rise]}]
  }
  return [expr {$total / [llength $hops]}]
}
set west [half_mean {0 1 2 3}]
set east [half_mean {4 5 6 7}]
puts [format "eco: trunk halves at SS, hops 0 to 3 %.1f ps, hops 4 to 7 %.1f ps" $west $east]
if {abs($west - $east) > 8.0} {
  set early [$block findInst [expr {$west < $east ? "trunk_middle_0" : "trunk_middle_1"}]]
  set slower [[ord::get_db] findMaster [string map {_SL _L} [[$early getMaster] getName]]]
  if {$slower eq "NULL" || [[$early getMaster] getName] eq [$slower getName]} {
    error "no LVT flavour for [$early getName] ([[$early getMaster] getName])"
  }
  $early setDoNotTouch 0
  $early swapMaster $slower
  $early setDoNotTouch 1
  set west [half_mean {0 1 2 3}]
  set east [half_mean {4 5 6 7}]
  puts [format "eco: %s now %s; hops 0 to 3 %.1f ps, hops 4 to 7 %.1f ps" \
    [$early getName] [$slower getName] $west $east]
}

# ----------------------------------------------------------------------------
# Leaf flavours
# ----------------------------------------------------------------------------
# Every buffer leaf of the taps and the balance buffer nearest it take the
# flavour that brings the leaf nearest its tap's target on this extraction
# (top_clock_flavours.tcl); the repair below then sees the new clock.
lassign [hop_target_latency] hop_early hop_late hop_latency
set flavour_lines [balance_flavours $block $hop_latency "eco flavours"]
foreach line $flavour_lines {
  puts $line
}

# The hold cells are freed after repair_design: freed before it, they became
# repeaters on 144 scan nets, whose slew then reached 0.534 ns against 0.32
# (run record "ECO stage"). Setup repair may then size the hold cells that
# global route put on the cluster inputs down to smaller ones.
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design -slew_margin 10
unset_dont_use [get_lib_cells {*/HB*xp67_ASAP7_75t_L */HB*xp67_ASAP7_75t_R}]
set_false_path -from [get_ports {scan_en test_mode}]
repair_timing -setup -setup_margin 5 -repair_tns 100 -verbose
repair_timing -hold  -hold_margin  4 -verbose
unset_path_exceptions -from [get_ports {scan_en test_mode}]
read_sdc_checked $root/constraints/nxr_ring.func.sdc

# A cell that repair_design sized up may now overlap its locked neighbours,
# so the resized cells are freed too: new and resized cells move, the rest
# stay where they are.
# A Vt swap keeps the footprint and the pins, so such a cell stays locked.
set db [ord::get_db]
set swapped 0
set resized {}
foreach inst $locked {
  set old_master [lindex [dict get $placed [$inst getName]] 0]
  if {[[$inst getMaster] getName] eq $old_master} continue
  incr swapped
  if {[[$inst getMaster] getWidth] != [[$db findMaster $old_master] getWidth]} {
    $inst setPlacementStatus PLACED
    lappend resized $inst
  }
}
puts "eco: $swapped cells changed master, [llength $resized] of them to another width"
foreach inst $freed {
  $inst setPlacementStatus PLACED
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Cells that are new, moved or of another width
set touched {}
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[string match FILLER* [[$inst getMaster] getName]]} continue
  if {![dict exists $placed $name]} {
    lappend touched $inst
  } elseif {[lrange [dict get $placed $name] 1 2] ne [$inst getLocation]} {
    lappend touched $inst
    incr moved
  } elseif {$inst in $resized} {
    lappend touched $inst
  }
}
puts "eco: [llength $touched] cells new, moved or resized, $moved of them moved"

# The cells beside them: within 0.5 um across and one row up or down. Their
# pins meet the new cells' pins and the wires that the route stage left over
# the new cells' sites; rerouting them with the new cells lets the router
# find access to every pin afresh.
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
    # The trunk and the tree's root nets keep their non-default routing.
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

# Wires of every changed or new net, of the marked nets and of the nets of
# and beside the touched cells are destroyed, so that the router makes them
# again; other nets keep their routing.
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

# The route session reads the guides from the database: every net to be
# rerouted that joins two pins or more must have them.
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
puts $report [format "%-22s %d" eco_master_changes $swapped]
puts $report [format "%-22s %d" eco_touched_cells [llength $touched]]
puts $report [format "%-22s %d" eco_moved_cells $moved]
puts $report [format "%-22s %d" eco_rerouted_nets [llength $reroute]]
puts $report [format "%-22s %d" eco_keepouts $keepouts]
foreach line $flavour_lines {
  puts $report $line
}
close $report
report_timing $eco/eco_repaired_timing.rpt
write_db $eco/repaired.odb
