# ----------------------------------------------------------------------------
# hop_eco.tcl   Repair and clock balancing on the routed hop's extraction
# ----------------------------------------------------------------------------
# Mends on the routed hop's extraction what the global-route estimate could
# not see, in two sessions, each a round (HOP_ECO_ROUND):
#
# 1. Netlist round, on the route stage's routed.odb and its extraction. A
#    padded leaf that is late by more than a pad's delay loses its pads. Every
#    load pin whose slew on the extraction is within 10% of its limit, scan
#    enable free, gets a buffer of its own group: on the trial tree of the
#    run record "clock balancing trial", 11 scan-enable pins of u_drop passed
#    on the global route and reached 0.330 ns against 0.32 routed, and
#    repair_design sees no extraction (EST-0027: it falls back to wire load
#    models and found none of them). New cells are legalized with the others
#    locked, the nets whose pins changed are rerouted, and the result is
#    eco_1.odb with its extraction.
# 2. Clock round, on eco_1. Every leaf buffer and the pad nearest it take the
#    flavour (SLVT, LVT or RVT) that brings the leaf's sinks nearest a common
#    target on the extraction. A flavour has the same footprint and pins, so
#    no wire changes. Hold is then repaired at FF, the hold cells are routed,
#    and the result is final.odb, final.def and final.spef, which the views
#    and the GDS read.
#
# Extraction drops the router's patches, so each round writes its database
# and DEF before it extracts, and the second round reads the first's from a
# session of its own.
set level   nxr_hop
set corners {SS FF}
source [file dirname [info script]]/common_setup.tcl
source [file dirname [info script]]/hop_clock_balance.tcl

set round [expr {[info exists ::env(HOP_ECO_ROUND)] ? $::env(HOP_ECO_ROUND) : 1}]
if {$round ni {1 2}} {
  error "HOP_ECO_ROUND is $round, not 1 or 2"
}
set source [dict get {1 routed 2 eco_1} $round]
set result [dict get {1 eco_1 2 final} $round]
read_db $build/$source.odb
prepare_design
foreach corner $corners {
  read_spef -corner $corner $build/$source.spef
}
set ::clock_tree_built 1
read_sdc_checked $root/constraints/nxr_hop.func.sdc
set block [ord::get_db_block]
set db    [ord::get_db]
report_timing $build/${result}_before_timing.rpt

# ----------------------------------------------------------------------------
# Procedures
# ----------------------------------------------------------------------------
# Pins of a net, so that a net whose pins change is found after an edit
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

# Opens an edit: fill out, every placed cell locked, the pins of every net and
# the place and master of every cell kept, incremental global route begun.
proc eco_open {} {
  global block eco_before eco_placed eco_locked
  remove_fillers
  set eco_before {}
  set eco_placed {}
  set eco_locked {}
  foreach net [$block getNets] {
    if {[$net getSigType] in {SIGNAL CLOCK}} {
      dict set eco_before [$net getName] [net_pins $net]
    }
  }
  foreach inst [$block getInsts] {
    dict set eco_placed [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend eco_locked [$inst getName]
    }
  }
  global_route -start_incremental
}

# Closes an edit: new and resized cells legalized, the wires of every net
# whose pins changed and of every net on a new, moved or resized cell
# destroyed and routed again, fill, supplies, extraction at both corners.
# Returns the number of nets rerouted.
proc eco_close {round result} {
  global block db build corners platform eco_before eco_placed eco_locked
  # A pad that the edit took out is no longer found.
  set locked {}
  foreach name $eco_locked {
    set inst [$block findInst $name]
    if {$inst ne "NULL"} {
      lappend locked $inst
    }
  }
  set resized {}
  foreach inst $locked {
    set old [lindex [dict get $eco_placed [$inst getName]] 0]
    if {[[$inst getMaster] getWidth] != [[$db findMaster $old] getWidth]} {
      $inst setPlacementStatus PLACED
      lappend resized $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
  set touched {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[string match FILLER* [[$inst getMaster] getName]]} continue
    if {![dict exists $eco_placed $name] || $inst in $resized
        || [lrange [dict get $eco_placed $name] 1 2] ne [$inst getLocation]} {
      lappend touched $inst
    }
  }
  set nets {}
  foreach inst $touched {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
        dict set nets [$net getName] 1
      }
    }
  }
  foreach net [$block getNets] {
    if {[$net getSigType] ni {SIGNAL CLOCK}} continue
    set name [$net getName]
    if {![dict exists $eco_before $name] || [dict get $eco_before $name] ne [net_pins $net]} {
      dict set nets $name 1
    }
  }
  foreach name [dict keys $nets] {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  puts "eco $round: [llength $touched] cells new, moved or resized, [dict size $nets] nets to reroute"
  global_route -end_incremental -congestion_report_file $build/eco_congestion_$round.rpt
  if {[dict size $nets]} {
    detailed_route \
      -output_drc      $build/eco_drc_$round.rpt \
      -output_maze     $build/eco_maze_$round.log \
      -droute_end_iter 64 \
      -verbose         1
    set markers [regexp -all -line {^violation type} [read [open $build/eco_drc_$round.rpt]]]
    puts "eco $round: $markers markers after detailed route"
    if {$markers} {
      write_db $build/eco_failed.odb
      error "eco $round: detailed route left $markers markers"
    }
  }
  filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
  check_placement -verbose
  global_connect
  check_supplies
  check_macros
  write_db  $build/$result.odb
  write_def $build/$result.def
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $build/$result.spef
  foreach corner $corners {
    read_spef -corner $corner $build/$result.spef
  }
  return [dict size $nets]
}

# The leaf's own buffer and the pad nearest it, if it has one
proc leaf_cells {block leaf} {
  set cells [list $leaf]
  set driver [leaf_input_driver [[$leaf findITerm A] getNet]]
  if {[string match clkpad_* $driver]} {
    lappend cells [$block findInst $driver]
  }
  return $cells
}

proc flavoured {master flavour} {
  if {![regexp {^(.*_ASAP7_75t_)(L|R|SL)$} $master -> stem]} {
    error "flavour: $master has no flavour suffix"
  }
  return $stem$flavour
}

# Sinks of every leaf: mean, first and last late arrival at SS
proc leaf_spread {leaves} {
  set first 1e9
  set last -1e9
  foreach leaf $leaves {
    set net [get_nets [[[$leaf findITerm Y] getNet] getName]]
    foreach pin [get_pins -of_objects $net -filter "direction == input"] {
      set arrival [get_property $pin arrival_max_rise]
      set first [expr {min($first, $arrival)}]
      set last  [expr {max($last, $arrival)}]
    }
  }
  return [list $first $last]
}

# ----------------------------------------------------------------------------
# Round 1: pads off late leaves, slew on the extraction, reroute
# ----------------------------------------------------------------------------
if {$round == 1} {
  set leaves [clock_leaves $block]
  lassign [leaf_means $leaves] means target first last
  puts [format "eco: %d leaves, sinks %.1f to %.1f ps at SS on the route's extraction, 85th percentile %.1f ps" \
    [llength $leaves] $first $last $target]

  eco_open

  # A pad adds some 25 ps (16 to 42 on the trial tree); the slowest flavour of
  # a leaf adds up to 14 ps more, so a leaf more than 8 ps past the 85th
  # percentile with a pad loses every pad and is brought back by its flavour.
  set unpadded 0
  foreach leaf $leaves {
    set name [$leaf getName]
    if {[dict get $means $name] - $target <= 8.0 || ![llength [leaf_pads $block $leaf]]} continue
    puts [format "eco: %s at %.1f ps loses its pads %s" $name [dict get $means $name] [leaf_pads $block $leaf]]
    set_pads $block $leaf {}
    incr unpadded
  }
  puts "eco: $unpadded late leaves lose their pads"

  # Slew on the extraction, scan enable free: the load pins within 10% of
  # their limit (a design limit of 90% of the library's 0.32 ns makes
  # report_check_types list them), grouped by net. The pins of a net get one
  # buffer, at their middle, which the net's driver then drives in their place.
  unset_case_analysis [get_ports scan_en]
  set_max_transition 288 [current_design]
  tee -variable slew_report -quiet {report_check_types -max_slew -violators -digits 1}
  set slow_pins {}
  foreach line [split $slew_report "\n"] {
    if {![regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> name]} continue
    set pin [get_pins -quiet $name]
    if {[llength $pin] != 1} {
      error "eco: slew report names $name, which get_pins finds [llength $pin] times"
    }
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL" || $iterm eq ""} {
      error "eco: slew report names $name, which is not in the database"
    }
    if {![$iterm isInputSignal]} continue
    dict lappend slow_pins [[$iterm getNet] getName] [list $pin $iterm]
  }
  set parsed 0
  dict for {net_name items} $slow_pins {
    incr parsed [llength $items]
  }
  set listed [regexp -all {\(VIOLATED\)} $slew_report]
  puts "eco: $listed pins over 0.288 ns on the extraction, $parsed of them loads"
  set slew_buffers 0
  set units [$block getDbUnitsPerMicron]
  dict for {net_name iterms} $slow_pins {
    set sum_x 0.0
    set sum_y 0.0
    set pins {}
    foreach item $iterms {
      lassign $item pin iterm
      lassign [$iterm getAvgXY] - x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
      lappend pins $pin
    }
    set x [expr {$sum_x / [llength $iterms] / $units}]
    set y [expr {$sum_y / [llength $iterms] / $units}]
    # insert_buffer appends a number to the names that it is given.
    set buffer [sta::sta_to_db_inst [insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -load_pins $pins \
      -location [list $x $y] -buffer_name eco_slew_$slew_buffers -net_name eco_slew_net_$slew_buffers]]
    if {$buffer eq "NULL" || $buffer eq ""} {
      error "eco: insert_buffer left no buffer on $net_name"
    }
    puts [format "eco: %d pins of %s over 0.288 ns get a buffer %s at (%.1f, %.1f) um" [llength $iterms] $net_name [$buffer getName] \
      [expr {[lindex [$buffer getLocation] 0] / double($units)}] [expr {[lindex [$buffer getLocation] 1] / double($units)}]]
    incr slew_buffers
  }
  puts "eco: $slew_buffers slew buffers"
  # The design limit stays for the rest of this session, which only routes.
  set_case_analysis 0 [get_ports scan_en]
  set rerouted [eco_close 1 $result]
}

# ----------------------------------------------------------------------------
# Round 2: leaf flavours on the extraction, hold, reroute
# ----------------------------------------------------------------------------
if {$round == 2} {
  # Every leaf tries each flavour of its own buffer with each flavour of its
  # nearest pad, all leaves at once, one timing update a setting. The target is
  # then the arrival that leaves the narrowest spread of the leaves' means when
  # each leaf takes the setting nearest it (the lowest such arrival, to keep the
  # latency). A second pass from the settings chosen allows for the change that
  # each leaf's neighbours made to the load of their common driver.
  set leaves [clock_leaves $block]
  set flavours {SL L R}
  proc apply_setting {leaf setting} {
    global block db
    foreach cell [leaf_cells $block $leaf] flavour $setting {
      if {$flavour eq ""} continue
      $cell swapMaster [$db findMaster [flavoured [[$cell getMaster] getName] $flavour]]
    }
  }
  lassign [leaf_spread $leaves] first last
  puts [format "eco: sinks %.1f to %.1f ps at SS after round 1, %.1f ps apart" $first $last [expr {$last - $first}]]
  set chosen {}
  foreach leaf $leaves {
    dict set chosen [$leaf getName] [lmap cell [leaf_cells $block $leaf] {
      regsub {^.*_ASAP7_75t_} [[$cell getMaster] getName] {}
    }]
  }
  for {set pass 1} {$pass <= 2} {incr pass} {
    set tried {}
    foreach own_flavour $flavours {
      foreach pad_flavour $flavours {
        foreach leaf $leaves {
          set setting [list $own_flavour]
          if {[llength [leaf_cells $block $leaf]] > 1} {
            lappend setting $pad_flavour
          } elseif {$pad_flavour ne "SL"} {
            continue
          }
          apply_setting $leaf $setting
        }
        lassign [leaf_means $leaves] means - - -
        foreach leaf $leaves {
          set setting [list $own_flavour]
          if {[llength [leaf_cells $block $leaf]] > 1} {
            lappend setting $pad_flavour
          } elseif {$pad_flavour ne "SL"} {
            continue
          }
          dict lappend tried [$leaf getName] [list $setting [dict get $means [$leaf getName]]]
        }
        foreach leaf $leaves {
          apply_setting $leaf [dict get $chosen [$leaf getName]]
        }
      }
    }
    # Narrowest spread of the means over targets in 0.5 ps steps
    set low 1e9
    set high -1e9
    dict for {name tries} $tried {
      foreach try $tries {
        set low  [expr {min($low, [lindex $try 1])}]
        set high [expr {max($high, [lindex $try 1])}]
      }
    }
    set best_target ""
    set best_range 1e9
    for {set t [expr {floor($low)}]} {$t <= $high} {set t [expr {$t + 0.5}]} {
      set lo 1e9
      set hi -1e9
      dict for {name tries} $tried {
        set near [lindex [lsort -real -index 1 [lmap try $tries {
          list [lindex $try 1] [expr {abs([lindex $try 1] - $t)}]
        }]] 0 0]
        set lo [expr {min($lo, $near)}]
        set hi [expr {max($hi, $near)}]
      }
      if {$hi - $lo < $best_range - 0.05} {
        set best_range [expr {$hi - $lo}]
        set best_target $t
      }
    }
    dict for {name tries} $tried {
      set best [lindex [lsort -real -index 1 [lmap try $tries {
        list [lindex $try 0] [expr {abs([lindex $try 1] - $best_target)}]
      }]] 0 0]
      dict set chosen $name $best
      apply_setting [$block findInst $name] $best
    }
    lassign [leaf_means $leaves] means - first last
    puts [format "eco: flavour pass %d, target %.1f ps (means %.1f ps apart at best), sinks %.1f to %.1f ps at SS, %.1f ps apart" \
      $pass $best_target $best_range $first $last [expr {$last - $first}]]
  }
  set counts {}
  dict for {name setting} $chosen {
    dict incr counts [join $setting /]
  }
  puts "eco: leaf flavours (own/pad): $counts"

  # Hold at FF after the flavours, then reroute.
  # Scan enable is free and its own paths are cut, so that the shift paths get
  # hold repair too, with the route stage's margin.
  eco_open
  unset_dont_use [get_lib_cells {*/HB*xp67_ASAP7_75t_L */HB*xp67_ASAP7_75t_R}]
  unset_case_analysis [get_ports scan_en]
  set_false_path -from [get_ports scan_en]
  repair_timing -hold -hold_margin 14
  unset_path_exceptions -from [get_ports scan_en]
  set_case_analysis 0 [get_ports scan_en]
  set rerouted [eco_close 2 $result]
}

# ----------------------------------------------------------------------------
# Checks and reports
# ----------------------------------------------------------------------------
set leaves [clock_leaves $block]
lassign [leaf_spread $leaves] first last
puts [format "eco: sinks %.1f to %.1f ps at SS on the round's extraction, %.1f ps apart" $first $last [expr {$last - $first}]]
report_stage $build/$result.rpt
set report [open $build/$result.rpt a]
if {$round == 1} {
  puts $report [format "%-22s %d" eco_unpadded_leaves $unpadded]
  puts $report [format "%-22s %d" eco_slew_buffers $slew_buffers]
}
puts $report [format "%-22s %d" eco_rerouted_nets $rerouted]
puts $report [format "%-22s %.1f ps" eco_sink_first $first]
puts $report [format "%-22s %.1f ps" eco_sink_last $last]
close $report
check_constraints
report_timing $build/${result}_timing.rpt
report_clock_tree $build/${result}_clock.rpt
