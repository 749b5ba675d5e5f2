# ----------------------------------------------------------------------------
# top_eco_trim_setup.tcl   The trim's hold buffers and register moves
# ----------------------------------------------------------------------------
# The second session of the trim stage, after top_eco_trim.tcl. It reads
# the clock trim's database (eco/clocked.odb, which keeps the source's wires,
# so the source's extraction stays valid) at SS and FF.
#
# Hold buffers. The top's sessions see a hop as its timing view, which
# carries no OCV on the hop's own paths: on the cluster inject inputs, where
# the top's hold buffers stand in front of the hop's own, flat timing read
# setup 29.8 ps below the top's in the run record "leaf split" (-19.0 ps
# against +10.8), while flat hold there kept tens of picoseconds. Each hold
# buffer of the top whose flat setup slack (top_flat_slacks.tcl at SS) lies
# below the target takes the LVT flavour of its cell, which has the same
# footprint and pins. Its setup gain and hold loss are read in this session
# on the same cell, and the flat figures move by them: a swap is kept where
# the flat hold at FF (top_flat_slacks.tcl at FF) and the top's own hold
# through the cell stay above their margins and the worst setup and hold of
# the top at each corner do not fall below zero.
#
# Register moves. The registers that top_eco_trim.tcl found on a branch's
# own net (eco/moves.rpt) move to their leaf's net, and the nets that they
# leave and join are routed again by top_eco_route.tcl, with the nets that
# the source's marker report names.
#
# Inputs:  NXR_ECO_SOURCE.spef, its route_drc.rpt, eco/clocked.odb, eco/moves.rpt,
#          NXR_FLAT_SLACKS_SS, NXR_FLAT_SLACKS_FF
# Outputs: eco/repaired.odb, eco/trim_setup.rpt
set level   nxr_ring
set corners {SS FF}
source [file dirname [info script]]/common_setup.tcl
source [file dirname [info script]]/top_setup.tcl
source [file dirname [info script]]/top_clock_flavours.tcl
source [file dirname [info script]]/eco_markers.tcl

foreach name {NXR_ECO_SOURCE NXR_FLAT_SLACKS_SS NXR_FLAT_SLACKS_FF} {
  if {![info exists ::env($name)]} {
    error "trim setup: $name is not set"
  }
}
set source $::env(NXR_ECO_SOURCE)
set eco    $build/eco

# Flat setup slack that a hold buffer's path should reach, and the margins
# that the flat hold at FF and the top's own hold through the cell keep
set setup_target 5.0
set flat_hold_margin 10.0
set top_hold_margin  5.0

read_db $eco/clocked.odb
prepare_design
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
foreach corner $corners {
  read_spef -corner $corner $source.spef
}
set ::clock_tree_built 1
read_sdc_checked $root/constraints/nxr_ring.func.sdc
set block [ord::get_db_block]

proc ps {seconds} {
  return [expr {$seconds * 1e12}]
}
proc read_flat_slacks {path} {
  set file [open $path]
  set text [read $file]
  close $file
  set slacks {}
  foreach line [split $text \n] {
    if {[regexp {^\s*(#|$)} $line]} continue
    if {![regexp {^(\S+)\s+(HB\S+)\s+(-?[0-9.]+)\s*$} $line -> cell master slack]} {
      error "trim setup: unparsed line in $path: $line"
    }
    dict set slacks $cell $slack
  }
  if {![dict size $slacks]} {
    error "trim setup: no hold buffer in $path"
  }
  return $slacks
}
set flat_setup [read_flat_slacks $::env(NXR_FLAT_SLACKS_SS)]
set flat_hold  [read_flat_slacks $::env(NXR_FLAT_SLACKS_FF)]

# With both corners loaded, a pin's slack is the worse of the two: setup
# at SS, hold at FF. Pin properties are in the design's time unit (ps for
# ASAP7); the worst slack of a scene is in seconds.
proc output_pin {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
    }
  }
  error "trim setup: [$inst getName] has no output"
}
proc worst {scene side} {
  return [ps [sta::worst_slack_scene [sta::find_scene $scene] $side]]
}
set setup_start [worst SS max]
set hold_start  [worst FF min]
set setup_floor [expr {min(0.0, $setup_start)}]
set hold_floor  [expr {min(0.0, $hold_start)}]

# ----------------------------------------------------------------------------
# Hold buffers
# ----------------------------------------------------------------------------
set cells {}
set start_setup {}
set start_hold  {}
dict for {name slack} $flat_setup {
  if {$slack >= $setup_target + 30.0} continue
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "trim setup: no cell $name in the database"
  }
  if {![dict exists $flat_hold $name]} {
    error "trim setup: $name has no flat hold slack"
  }
  set pin [output_pin $inst]
  dict set start_setup $name [get_property $pin slack_max]
  dict set start_hold  $name [get_property $pin slack_min]
  lappend cells [list $name $slack]
}
set swapped {}
set refused {}
set lines {}
set flat_worst_before ""
foreach item [lsort -real -index 1 $cells] {
  lassign $item name flat
  if {$flat_worst_before eq ""} {
    set flat_worst_before $flat
  }
  set inst [$block findInst $name]
  set pin  [output_pin $inst]
  set estimate [expr {$flat + [get_property $pin slack_max] - [dict get $start_setup $name]}]
  if {$estimate >= $setup_target} continue
  set now [flavour_of $inst]
  if {$now ne "R"} {
    lappend refused [format "%s: flat setup %.1f ps, already %s" $name $estimate $now]
    continue
  }
  set held [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  $inst swapMaster [[ord::get_db] findMaster [flavoured [[$inst getMaster] getName] L]]
  set setup_now [get_property $pin slack_max]
  set hold_now  [get_property $pin slack_min]
  set flat_setup_now [expr {$flat + $setup_now - [dict get $start_setup $name]}]
  set flat_hold_now  [expr {[dict get $flat_hold $name] + $hold_now - [dict get $start_hold $name]}]
  set reason ""
  if {$flat_hold_now < $flat_hold_margin} {
    set reason [format "flat hold would be %.1f ps" $flat_hold_now]
  } elseif {$hold_now < min($top_hold_margin, [dict get $start_hold $name])} {
    set reason [format "the top's own hold through it would be %.1f ps" $hold_now]
  } elseif {[worst SS max] < $setup_floor || [worst FF min] < $hold_floor} {
    set reason [format "worst setup %.1f ps, hold %.1f ps" [worst SS max] [worst FF min]]
  }
  if {$reason ne ""} {
    $inst swapMaster [[ord::get_db] findMaster [flavoured [[$inst getMaster] getName] R]]
    $inst setDoNotTouch $held
    lappend refused "$name: $reason"
    continue
  }
  $inst setDoNotTouch $held
  lappend swapped $name
  lappend lines [format "%s R to L: flat setup %.1f to %.1f ps, flat hold %.1f to %.1f ps, own hold %.1f to %.1f ps" \
    $name $estimate $flat_setup_now [dict get $flat_hold $name] $flat_hold_now [dict get $start_hold $name] $hold_now]
}
# The flat setup that each hold buffer's path now reaches, by this
# session's changes
set flat_worst_after ""
foreach item $cells {
  lassign $item name flat
  set pin [output_pin [$block findInst $name]]
  set estimate [expr {$flat + [get_property $pin slack_max] - [dict get $start_setup $name]}]
  if {$flat_worst_after eq "" || $estimate < $flat_worst_after} {
    set flat_worst_after $estimate
  }
}
set setup_end [worst SS max]
set hold_end  [worst FF min]
puts [format "trim setup: %d hold buffers to LVT, %d left; flat setup through them %.1f ps before, %.1f ps after; worst setup %.1f to %.1f ps (SS), hold %.1f to %.1f ps (FF)" \
  [llength $swapped] [llength $refused] $flat_worst_before $flat_worst_after $setup_start $setup_end $hold_start $hold_end]

# ----------------------------------------------------------------------------
# Moves of the registers on a branch's own net
# ----------------------------------------------------------------------------
# Made last, since a net whose pins change loses its extraction.
set file [open $eco/moves.rpt]
set text [read $file]
close $file
remove_fillers
global_route -start_incremental
set rewired {}

# The nets that the touchup round's route left markers on are routed again
# here, with keep-outs over the supply landings at those markers, since no
# later stage routes them (eco_markers.tcl). In the run record "handshake
# rebuild" that round left one M3 spacing marker between net9215 and a VSS
# landing at (36.36, 136.10).
set marked [eco_markers $block [file dirname $source]/route_drc.rpt "trim setup"]
set keepouts $::eco_markers_keepouts
foreach name $marked {
  if {[$block findNet $name] eq "NULL"} {
    error "trim setup: marked net $name is not in the design"
  }
  dict set rewired $name 1
}
set moved {}
foreach line [split $text \n] {
  if {[regexp {^\s*(#|$)} $line]} continue
  if {![regexp {^(\S+)\s+(\S+)\s+(\S+)$} $line -> pin cell leaf]} {
    error "trim setup: unparsed line in $eco/moves.rpt: $line"
  }
  set iterm   [[$block findInst [file dirname $pin]] findITerm [file tail $pin]]
  set old_net [$iterm getNet]
  set new_net [[[$block findInst $leaf] findITerm Y] getNet]
  set cell_net [[[$block findInst $cell] findITerm Y] getNet]
  if {$old_net eq "NULL" || [$old_net getName] ne [$cell_net getName]} {
    error "trim setup: $pin is not on the net of $cell"
  }
  $iterm disconnect
  $iterm connect $new_net
  dict set rewired [$old_net getName] 1
  dict set rewired [$new_net getName] 1
  lappend moved "$pin from $cell to $leaf"
  puts "trim setup: $pin moved from $cell to $leaf"
}
foreach name [dict keys $rewired] {
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental -congestion_report_file $eco/congestion.rpt
set unguided {}
foreach name [dict keys $rewired] {
  if {![llength [[$block findNet $name] getGuides]]} {
    lappend unguided $name
  }
}
if {[llength $unguided]} {
  error "trim setup: [llength $unguided] nets to reroute have no guides: $unguided"
}

set report [open $eco/trim_setup.rpt w]
puts $report [format "%-22s %.1f ps before, %.1f ps after (estimated from this session's changes)" flat_setup_hold_cells $flat_worst_before $flat_worst_after]
puts $report [format "%-22s %d" hold_cells_to_lvt [llength $swapped]]
puts $report [format "%-22s %.1f to %.1f ps (SS), hold %.1f to %.1f ps (FF)" worst_setup $setup_start $setup_end $hold_start $hold_end]
puts $report [format "%-22s %d" registers_moved [llength $moved]]
puts $report [format "%-22s %d" marked_nets [llength $marked]]
puts $report [format "%-22s %d" eco_keepouts $keepouts]
puts $report [format "%-22s %d" eco_rerouted_nets [llength [dict keys $rewired]]]
puts $report "hold cells to LVT:"
foreach line $lines {
  puts $report "  $line"
}
puts $report "hold cells left:"
foreach line $refused {
  puts $report "  $line"
}
puts $report "register moves:"
foreach line $moved {
  puts $report "  $line"
}
close $report
report_timing $eco/eco_repaired_timing.rpt
write_db $eco/repaired.odb
