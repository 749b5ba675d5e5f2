# ----------------------------------------------------------------------------
# hop_clock_balance.tcl   Leaf balancing of the hop's clock tree
# ----------------------------------------------------------------------------
# Sourced by the tree stage (hop_cts.tcl), which balances on the placement
# estimate. Balancing again on the global route, in the route stage before
# its timing repair, was tried and left out: the incremental route of each
# setting moved the other nets of the tree too, and the leaves' sinks spread
# over 26.6 ps on the global route after it against 22.5 ps before.
#
# Each leaf is measured against a target arrival, the 85th percentile of all
# the tree's sinks at SS, and given the setting that brings its sinks' mean
# nearest to it: none, one or two small pad buffers in front of it, of the Vt
# whose delay fits, and for a late leaf without pads the next size up. Every
# setting is tried on every leaf at once, one timing update a setting, and
# each leaf keeps its best. The leaves are too many and too alike for the
# builder's own balancing, which sees only the levels of its tree.

# Leaves: buffers whose net reaches registers or SRAMs and no further buffer
proc clock_leaves {block} {
  set leaves {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver ""
    set sinks 0
    set buffers 0
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[$iterm isOutputSignal]} {
        set driver $inst
      } elseif {[string match BUF* $master]} {
        incr buffers
      } elseif {[string match SDFH* $master] || [[$inst getMaster] isBlock]} {
        incr sinks
      }
    }
    if {$driver ne "" && $sinks && !$buffers && [string match BUF* [[$driver getMaster] getName]]} {
      lappend leaves $driver
    }
  }
  return $leaves
}

# The placement estimate takes its parasitics at once. On the global route a
# change is routed in an incremental session, which begin_change opens.
proc begin_change {mode} {
  if {$mode eq "global_routing"} {
    global_route -start_incremental
  }
}
proc end_change {mode} {
  if {$mode eq "global_routing"} {
    detailed_placement
    global_route -end_incremental
  }
  estimate_parasitics -$mode
}

# Mean arrival at the sinks of each leaf, and the target, the first and the
# last sink's arrival
proc leaf_means {leaves} {
  report_wns -digits 1
  set means {}
  set all {}
  foreach leaf $leaves {
    set net [get_nets [[[$leaf findITerm Y] getNet] getName]]
    set sum 0.0
    set count 0
    foreach pin [get_pins -of_objects $net -filter "direction == input"] {
      set arrival [get_property $pin arrival_max_rise]
      if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
        error "[get_full_name $pin] has no clock arrival"
      }
      set sum [expr {$sum + $arrival}]
      lappend all $arrival
      incr count
    }
    dict set means [$leaf getName] [expr {$sum / $count}]
  }
  set all [lsort -real $all]
  if {[lindex $all end] < 20.0} {
    error "leaf balancing: the latest sink is clocked at [lindex $all end] ps, so the clock is not propagated"
  }
  return [list $means [lindex $all [expr {int(0.85 * [llength $all])}]] \
    [lindex $all 0] [lindex $all end]]
}

proc leaf_input_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [[$iterm getInst] getName]
    }
  }
  return ""
}

# Masters of the pads in front of a leaf, nearest the leaf last
proc leaf_pads {block leaf} {
  set masters {}
  set input [[$leaf findITerm A] getNet]
  while {[string match clkpad_* [set driver [leaf_input_driver $input]]]} {
    set pad [$block findInst $driver]
    set masters [linsert $masters 0 [[$pad getMaster] getName]]
    set input [[$pad findITerm A] getNet]
  }
  return $masters
}

# Puts a chain of pad buffers of the masters named in front of a leaf, in
# place of the pads it has
proc set_pads {block leaf masters} {
  set input [[$leaf findITerm A] getNet]
  while {[string match clkpad_* [set driver [leaf_input_driver $input]]]} {
    set pad [$block findInst $driver]
    set feed [[$pad findITerm A] getNet]
    [$leaf findITerm A] disconnect
    odb::dbInst_destroy $pad
    odb::dbNet_destroy $input
    [$leaf findITerm A] connect $feed
    set input $feed
  }
  set index 0
  lassign [$leaf getLocation] x y
  foreach master $masters {
    set name [$leaf getName]_$index
    set pad [odb::dbInst_create $block [[ord::get_db] findMaster $master] clkpad_$name]
    set net [odb::dbNet_create $block clknet_pad_$name]
    $net setSigType CLOCK
    [$pad findITerm A] connect $input
    [$pad findITerm Y] connect $net
    [$leaf findITerm A] disconnect
    [$leaf findITerm A] connect $net
    $pad setLocation $x $y
    $pad setPlacementStatus PLACED
    set input $net
    incr index
  }
}

# Settings: pads in front of the leaf, and the leaf's own master
set pad_settings {
  {} {BUFx2_ASAP7_75t_SL} {BUFx2_ASAP7_75t_R} {BUFx2_ASAP7_75t_L}
  {BUFx2_ASAP7_75t_L BUFx2_ASAP7_75t_SL} {BUFx2_ASAP7_75t_L BUFx2_ASAP7_75t_L}
}
set leaf_masters {BUFx12_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL}

# Balances the leaves with the parasitics of mode (placement or
# global_routing). With early_late, only leaves more than 3 ps early are
# padded and only unpadded leaves more than 3 ps late are upsized, as the tree
# stage does on a fresh tree; with all, every leaf more than 3 ps off tries
# every setting, as the route stage does on the tree stage's result.
proc balance_leaves {block leaves mode choice} {
  global pad_settings leaf_masters
  set stage [expr {$mode eq "placement" ? "cts" : "route"}]
  estimate_parasitics -$mode
  lassign [leaf_means $leaves] means target first last
  puts [format "%s: %d leaves, sinks %.1f to %.1f ps at SS, target %.1f ps" \
    $stage [llength $leaves] $first $last $target]

  # Each leaf's setting as found: its pads and its master
  set found  {}
  set chosen {}
  set tried  {}
  foreach leaf $leaves {
    set name  [$leaf getName]
    set delta [expr {[dict get $means $name] - $target}]
    set pads  [leaf_pads $block $leaf]
    set own   [[$leaf getMaster] getName]
    dict set found $name [list $pads $own]
    if {abs($delta) <= 3.0} continue
    if {$choice eq "early_late"} {
      if {$delta < 0} {
        lappend chosen [list $leaf pads]
      } elseif {![llength $pads] && $own eq [lindex $leaf_masters 0]} {
        lappend chosen [list $leaf master]
      }
    } else {
      lappend chosen [list $leaf both]
    }
    dict set tried $name [list [list [list $pads $own] $delta]]
  }

  # Passes: every pad setting with the leaf's own master, then the next size
  # up without pads for the leaves that may take it
  set passes {}
  foreach pads $pad_settings {
    lappend passes [list pads $pads]
  }
  lappend passes [list master {}]
  foreach pass $passes {
    lassign $pass kind pads
    begin_change $mode
    set changed {}
    foreach item $chosen {
      lassign $item leaf allowed
      lassign [dict get $found [$leaf getName]] - own
      if {$kind eq "pads" && $allowed in {pads both}} {
        set_pads $block $leaf $pads
        $leaf swapMaster [[ord::get_db] findMaster $own]
        lappend changed [list $leaf [list $pads $own]]
      } elseif {$kind eq "master" && $allowed in {master both} && $own eq [lindex $leaf_masters 0]} {
        set_pads $block $leaf {}
        $leaf swapMaster [[ord::get_db] findMaster [lindex $leaf_masters 1]]
        lappend changed [list $leaf [list {} [lindex $leaf_masters 1]]]
      }
    }
    end_change $mode
    if {![llength $changed]} continue
    lassign [leaf_means $leaves] means - - -
    foreach item $changed {
      lassign $item leaf setting
      dict lappend tried [$leaf getName] [list $setting [expr {[dict get $means [$leaf getName]] - $target}]]
    }
  }

  # Each leaf takes its best setting
  begin_change $mode
  set padded  0
  set resized 0
  foreach item $chosen {
    set leaf [lindex $item 0]
    set best [lindex [lsort -real -index 1 [lmap try [dict get $tried [$leaf getName]] {
      list [lindex $try 0] [expr {abs([lindex $try 1])}]
    }]] 0 0]
    lassign $best pads own
    set_pads $block $leaf $pads
    $leaf swapMaster [[ord::get_db] findMaster $own]
    if {[llength $pads]} { incr padded }
    if {$own ne [lindex [dict get $found [$leaf getName]] 1]} { incr resized }
  }
  end_change $mode
  lassign [leaf_means $leaves] means - first last
  puts [format "%s: %d leaves tried, %d padded, %d resized; sinks %.1f to %.1f ps at SS, %.1f ps apart" \
    $stage [llength $chosen] $padded $resized $first $last [expr {$last - $first}]]
}
