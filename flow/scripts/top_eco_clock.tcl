# ----------------------------------------------------------------------------
# top_eco_clock.tcl   Clock round: the taps' leaves balanced on extraction
# ----------------------------------------------------------------------------
# Reads a routed database with its extraction (NXR_ECO_SOURCE, the first ECO
# round's eco/final by default) and brings the top's ring registers to the
# hops' registers on the routed arrivals, which the tree stage could only
# estimate: on the route stage's extraction of the run record "trunk
# rebuild", tap 7's leaves came 49 to 95 ps before their target and tap 0's
# 20 to 77 ps after it, while the taps between kept within 17 ps.
#
# The target of a tap is its hop's clock pin plus the middle of the hop tree's
# latency at SS, derated late, as in the tree stage (hop_target_latency in
# top_setup.tcl). A tap whose median leaf is more than one delay buffer
# early gets buffers in front of it, and one whose median leaf is late by
# more than half a buffer less half the flavours' reach loses some of the
# tree stage's delay buffers in front of it. Then every leaf early by more
# than half a buffer and half the flavours' reach gets buffers of its own in
# front of it, and every leaf late by more than half a buffer less half that
# reach loses buffers of its own chain, the tree stage's balance buffers,
# where it has any; the next round's flavour pass sets the rest. The buffers
# are BUFx4, about 25 ps each at SS once routed. Last, a leaf whose register
# clock pins see more than sign-off's clock slew limit gets a copy of itself
# for its far registers (top_clock_split.tcl).
#
# A delay buffer scales with the corner more than the trunk's wire does, so
# the balance can leave hold short at FF where a turnaround's registers meet
# a hop's: setup is then repaired with 5 ps of margin and hold with 4, as in
# top_eco.tcl.
#
# The cells that exist stay where they are; the new buffers and the repair's
# cells are legalized beside their loads. The wires of every net whose pins changed and of the
# nets of the cells beside the new buffers are destroyed, and global routing
# gives them new guides, as in top_eco.tcl. The result, eco/repaired.odb under
# NXR_BUILD, is routed by top_eco_route.tcl.
set level   nxr_ring
set corners {SS FF}
source [file dirname [info script]]/common_setup.tcl
source [file dirname [info script]]/top_setup.tcl
source [file dirname [info script]]/top_clock_flavours.tcl
source [file dirname [info script]]/top_clock_split.tcl

set source [expr {[info exists ::env(NXR_ECO_SOURCE)] ? $::env(NXR_ECO_SOURCE) : "build/nxr_ring/eco/final"}]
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
set_wire_rc -clock -layer M3
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
report_timing $eco/eco_before_timing.rpt

# ----------------------------------------------------------------------------
# Hop latency and the taps' leaves
# ----------------------------------------------------------------------------
lassign [hop_target_latency] hop_early hop_late hop_latency
puts [format "eco clock: hop latency %.1f to %.1f ps at SS, target %.1f ps past the hop's clock pin" $hop_early $hop_late $hop_latency]

# The pins of every signal and clock net before the round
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
# Chains of delay buffers
# ----------------------------------------------------------------------------
set delay_cell [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
set added      {}

# Puts count buffers in front of inst, named prefix_0 on.
proc add_chain {inst count prefix} {
  global block delay_cell added
  set input  [$inst findITerm A]
  set driver [$input getNet]
  set held   [$driver isDoNotTouch]
  $driver setDoNotTouch 0
  set feed   $driver
  for {set index 0} {$index < $count} {incr index} {
    set name ${prefix}_$index
    while {[$block findInst $name] ne "NULL"} {
      append name _
    }
    set buffer [odb::dbInst_create $block $delay_cell $name]
    set net    [odb::dbNet_create $block ${name}_clk]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $feed
    [$buffer findITerm Y] connect $net
    $buffer setLocation {*}[$inst getLocation]
    $buffer setPlacementStatus PLACED
    lappend added $buffer
    set feed $net
  }
  $input disconnect
  $input connect $feed
  $driver setDoNotTouch $held
}

# Takes up to count buffers of the chain in front of inst out, nearest the
# leaf first, and returns how many it took. A chain buffer is a BUFx4 whose
# output drives inst alone and whose name starts with the leaf's name.
proc remove_chain {inst count} {
  global block
  set removed 0
  while {$removed < $count} {
    set input  [$inst findITerm A]
    set net    [$input getNet]
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || [llength [$net getITerms]] != 2
        || ![string match "[$inst getName]_balance*" [$driver getName]]} {
      break
    }
    set feed [[$driver findITerm A] getNet]
    # The last delay buffer after the trunk stays: with the tap on the
    # trunk's own net, which has a non-default rule, global routing's
    # incremental mode left an edge's usage below zero (GRT-0228, usage
    # 65441 of 3300, under tap 0's single delay buffer).
    if {[$feed getNonDefaultRule] ne "NULL"} {
      break
    }
    set held [$feed isDoNotTouch]
    $feed setDoNotTouch 0
    $driver setDoNotTouch 0
    $net setDoNotTouch 0
    $input disconnect
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    $input connect $feed
    $feed setDoNotTouch $held
    incr removed
  }
  return $removed
}

# Takes up to count of the tree stage's delay buffers in front of a tap out,
# nearest the tap first, and returns how many it took. Every load of a
# buffer's output (the tap, and the gate feeds moved ahead of it) moves to
# the buffer's input net. A delay buffer is a BUFx4 named trunk_tap_N_delay_*
# or trunk_tap_N_clock_eco_*; the one on the trunk's own net stays.
proc remove_tap_delay {tap hop count} {
  set removed 0
  while {$removed < $count} {
    set net    [[$tap findITerm A] getNet]
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![string match BUFx4_* [[$driver getMaster] getName]]
        || !([string match trunk_tap_${hop}_delay_* [$driver getName]]
             || [string match trunk_tap_${hop}_clock_eco_* [$driver getName]])} {
      break
    }
    set feed [[$driver findITerm A] getNet]
    # The last delay buffer after the trunk stays: with the tap on the
    # trunk's own net, which has a non-default rule, global routing's
    # incremental mode left an edge's usage below zero (GRT-0228, usage
    # 65441 of 3300, under tap 0's single delay buffer).
    if {[$feed getNonDefaultRule] ne "NULL"} {
      break
    }
    set held [$feed isDoNotTouch]
    $feed setDoNotTouch 0
    $driver setDoNotTouch 0
    $net setDoNotTouch 0
    # In the order that remove_chain keeps: the loads off, the buffer and its
    # net destroyed, the loads on the feed.
    set loads {}
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        lappend loads $iterm
      }
    }
    set load_held {}
    foreach iterm $loads {
      lappend load_held [[$iterm getInst] isDoNotTouch]
      [$iterm getInst] setDoNotTouch 0
      $iterm disconnect
    }
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    foreach iterm $loads held_load $load_held {
      $iterm connect $feed
      [$iterm getInst] setDoNotTouch $held_load
    }
    $feed setDoNotTouch $held
    incr removed
  }
  return $removed
}

# ----------------------------------------------------------------------------
# Balance
# ----------------------------------------------------------------------------
set step_delay 25.0
# The next ECO round's flavour pass can delay an SLVT leaf by up to 14 ps
# (RVT) but not speed it up, so a leaf or tap is balanced to the middle of
# that reach: an early one gets buffers only for what lies beyond it, and a
# late one loses a buffer once it is more than 5.5 ps late.
set flavour_reach 14.0
set report_lines {}
set tap_nets {}
foreach hop {0 1 2 3 4 5 6 7} {
  set tap [$block findInst trunk_tap_$hop]
  if {$tap eq "NULL"} {
    error "no trunk_tap_$hop"
  }
  lappend tap_nets [[$tap findITerm Y] getNet]
}

remove_fillers
global_route -start_incremental
set present [lsort [lmap inst [$block getInsts] {$inst getName}]]
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked [$inst getName]
  }
}

foreach hop {0 1 2 3 4 5 6 7} tap_net $tap_nets {
  set tap    [$block findInst trunk_tap_$hop]
  set target [expr {[get_property [get_pins u_hop$hop/ring_clk] arrival_max_rise] + $hop_latency}]
  set leaves [tap_leaves $tap_net]
  set deviations {}
  dict for {leaf pins} $leaves {
    dict set deviations $leaf [expr {[mean_arrival $pins] - $target}]
  }
  set sorted [lsort -real [dict values $deviations]]
  set before_range [format "%.1f to %.1f" [lindex $sorted 0] [lindex $sorted end]]

  # Gate feeds ahead of the tap. The tree stage hangs the repeater chains of
  # the gate groups far from a tap on the tap buffer. Routed, the west
  # turnaround's gated registers came 540 to 560 ps at SS against the
  # ungated ones' 484 in the sign-off of the run record "trunk on M6", where
  # the tree stage had estimated them a little early, so that no balance
  # buffer was left to take out. A chain whose leaves are late by more than
  # half the tap buffer's delay moves to the tap's input, which takes that
  # delay off them; its leaves are then balanced with the others. The tap of
  # hop 7 hangs on the root's net already.
  set tap_gain [expr {[get_property [get_pins trunk_tap_$hop/Y] arrival_max_rise] -
                      [get_property [get_pins trunk_tap_$hop/A] arrival_max_rise]}]
  set tap_input [[$tap findITerm A] getNet]
  set ahead {}
  set moved_chains 0
  set to_move {}
  if {$hop != 7} {
    set chains {}
    foreach iterm [$tap_net getITerms] {
      if {![$iterm isOutputSignal] && [string match clkgate_feed_* [[$iterm getInst] getName]]} {
        lappend chains $iterm
      }
    }
    foreach iterm $chains {
      set chain_leaves [dict keys [tap_leaves [list [[[$iterm getInst] findITerm Y] getNet]]]]
      if {![llength $chain_leaves]} continue
      set total 0.0
      foreach leaf $chain_leaves {
        set total [expr {$total + [dict get $deviations $leaf]}]
      }
      if {$total / [llength $chain_leaves] <= $tap_gain / 2.0} continue
      lappend to_move $iterm
      foreach leaf $chain_leaves {
        dict set deviations $leaf [expr {[dict get $deviations $leaf] - $tap_gain}]
        lappend ahead $leaf
      }
      incr moved_chains
    }
  }
  set own_sorted {}
  dict for {leaf deviation} $deviations {
    if {$leaf ni $ahead} {
      lappend own_sorted $deviation
    }
  }
  set own_sorted [lsort -real $own_sorted]
  set median [lindex $own_sorted [expr {[llength $own_sorted] / 2}]]

  # The whole tap, when its median leaf is more than one buffer early; or,
  # when it is more than half a buffer late, fewer of the tree stage's delay
  # buffers in front of the tap. On the route stage's extraction of the run
  # record "hop leaf flavours" every leaf of tap 3 came 11 to 22 ps after
  # its target, with no balance buffer of its own to take out. A delay
  # buffer taken out moves the gate feeds ahead of the tap as well.
  set tap_steps   0
  set tap_removed 0
  if {$median < -$step_delay} {
    set tap_steps [expr {int(round(-$median / $step_delay))}]
    $tap setDoNotTouch 0
    add_chain $tap $tap_steps trunk_tap_${hop}_clock_eco
    $tap setDoNotTouch 1
  } elseif {$median > $step_delay / 2.0 - $flavour_reach / 2.0} {
    set tap_removed [remove_tap_delay $tap $hop \
      [expr {int(round(($median + $flavour_reach / 2.0) / $step_delay))}]]
  }
  set shift [expr {$tap_steps * $step_delay}]
  if {$tap_removed} {
    dict for {leaf deviation} $deviations {
      dict set deviations $leaf [expr {$deviation - $tap_removed * $step_delay}]
    }
  }

  # The gate feeds move ahead once the tap's delay buffers are settled: to
  # the tap's input from before the round when buffers were added in front
  # of the tap, or to its new input when some were taken out.
  set move_to [expr {$tap_removed ? [[$tap findITerm A] getNet] : $tap_input}]
  foreach iterm $to_move {
    set held [$move_to isDoNotTouch]
    $move_to setDoNotTouch 0
    $iterm disconnect
    $iterm connect $move_to
    $move_to setDoNotTouch $held
  }

  # Branches lifted onto the tap's own net. The tree stage builds a tap's
  # register tree from the middle of all its registers, so a branch whose
  # registers lie beside the tap can be fed the long way round: on the clock
  # round's routed extraction of the run record "hop leaf flavours", tap 0
  # (at x 79 um in the south band) fed its register tree at (38, 64 um), and
  # the branch buffer at (38, 35 um) came back to twelve leaves in the south
  # band at x 54 to 117 um, 462 ps at its input against the tap's 394 ps at
  # its output; those leaves came 25 to 43 ps late with no balance buffer of
  # their own to take out. A branch buffer, the first buffer above a leaf and
  # its balance buffers, whose leaves are late by more than one delay buffer
  # on average, and which the tap's net would reach more than one delay
  # buffer earlier, moves its input to the tap's net, with no clock gate
  # between. Its wire there is taken as the slowest of the tap net's loads
  # now; its leaves are then balanced with the others.
  set tap_out   [get_property [get_pins trunk_tap_$hop/Y] arrival_max_rise]
  set tap_wire  0.0
  foreach iterm [$tap_net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    set tap_wire [expr {max($tap_wire, [get_property [get_pins $pin] arrival_max_rise] - $tap_out)}]
  }
  set branches {}
  dict for {leaf deviation} $deviations {
    if {![string match BUF* [[$leaf getMaster] getName]] || $leaf in $ahead} continue
    set parent $leaf
    while {1} {
      set net [[$parent findITerm A] getNet]
      set driver ""
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver [$iterm getInst]
        }
      }
      if {$driver eq "" || ![string match "[$leaf getName]_balance*" [$driver getName]]} break
      set parent $driver
    }
    if {$driver eq "" || ![string match clkbuf_* [$driver getName]]
        || ![string match BUF* [[$driver getMaster] getName]]} continue
    dict lappend branches [$driver getName] $leaf
  }
  set lifted      0
  set lift_gains  {}
  set unloaded    0
  dict for {name branch_leaves} $branches {
    set branch [$block findInst $name]
    set input  [[$branch findITerm A] getNet]
    if {$input eq $tap_net || $input eq [[$tap findITerm A] getNet]} continue
    # No clock gate between the tap and the branch
    set up $branch
    set gated 0
    set reached 0
    for {set level 0} {$level < 8} {incr level} {
      set net [[$up findITerm [expr {[string match ICG* [[$up getMaster] getName]] ? "CLK" : "A"}]] getNet]
      if {$net eq $tap_net} {
        set reached 1
        break
      }
      set driver ""
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver [$iterm getInst]
        }
      }
      if {$driver eq ""} break
      if {[string match ICG* [[$driver getMaster] getName]]} {
        set gated 1
        break
      }
      set up $driver
    }
    if {$gated || !$reached} continue
    set total 0.0
    foreach leaf $branch_leaves {
      set total [expr {$total + [dict get $deviations $leaf]}]
    }
    set mean [expr {$total / [llength $branch_leaves]}]
    set gain [expr {[get_property [get_pins $name/A] arrival_max_rise] - $tap_out - $tap_wire}]
    if {$mean <= $step_delay || $gain <= $step_delay} continue
    set held [$tap_net isDoNotTouch]
    $tap_net setDoNotTouch 0
    set branch_held [$branch isDoNotTouch]
    $branch setDoNotTouch 0
    [$branch findITerm A] disconnect
    [$branch findITerm A] connect $tap_net
    $branch setDoNotTouch $branch_held
    $tap_net setDoNotTouch $held
    foreach leaf $branch_leaves {
      dict set deviations $leaf [expr {[dict get $deviations $leaf] - $gain}]
    }
    incr lifted
    lappend lift_gains [format %.1f $gain]
    # The buffers above it that drive nothing now go, with their nets
    while {$input ne $tap_net && [llength [$input getITerms]] == 1 && ![llength [$input getBTerms]]} {
      set only [lindex [$input getITerms] 0]
      set driver [$only getInst]
      if {![$only isOutputSignal] || ![string match BUF* [[$driver getMaster] getName]]} break
      set above [[$driver findITerm A] getNet]
      $driver setDoNotTouch 0
      $input setDoNotTouch 0
      odb::dbInst_destroy $driver
      odb::dbNet_destroy $input
      incr unloaded
      set input $above
    }
  }

  # Each leaf on what is left. A leaf whose net also feeds other leaves, a
  # branch with registers of its own, moves every register below it: on the
  # clock round's extraction of the run record "branch lift", tap 1's
  # clkbuf_1_0__f drove one register and six leaves, took a delay buffer for
  # its one early register, and left the six leaves 31 to 36 ps late. Such a
  # leaf is judged on the mean over all the registers below it, and goes
  # first; what it gains or loses is then counted on the leaves below it.
  set adjusted {}
  set below    {}
  set weight   {}
  dict for {leaf deviation} $deviations {
    dict set adjusted $leaf [expr {$leaf in $ahead ? $deviation : $deviation + $shift}]
    dict set weight $leaf [llength [dict get $leaves $leaf]]
  }
  dict for {leaf pins} $leaves {
    set under {}
    if {[string match BUF* [[$leaf getMaster] getName]]} {
      foreach other [dict keys [tap_leaves [[$leaf findITerm Y] getNet]]] {
        if {$other ne $leaf && [dict exists $deviations $other]} {
          lappend under $other
        }
      }
    }
    dict set below $leaf $under
  }
  set order [lsort -command [list apply {{below a b} {
    expr {[llength [dict get $below $b]] - [llength [dict get $below $a]]}
  }} $below] [dict keys $leaves]]
  set leaf_added   0
  set leaf_removed 0
  set mixed        0
  foreach leaf $order {
    if {![string match BUF* [[$leaf getMaster] getName]]} continue
    set under [dict get $below $leaf]
    if {[llength $under]} {
      incr mixed
      set total  [expr {[dict get $adjusted $leaf] * [dict get $weight $leaf]}]
      set count  [dict get $weight $leaf]
      foreach other $under {
        set total [expr {$total + [dict get $adjusted $other] * [dict get $weight $other]}]
        incr count [dict get $weight $other]
      }
      set deviation [expr {$total / $count}]
    } else {
      set deviation [dict get $adjusted $leaf]
    }
    set change 0.0
    if {$deviation < -$step_delay / 2.0 - $flavour_reach / 2.0} {
      set steps [expr {min(6, int(round((-$deviation - $flavour_reach / 2.0) / $step_delay)))}]
      if {$steps > 0} {
        set held [$leaf isDoNotTouch]
        $leaf setDoNotTouch 0
        add_chain $leaf $steps [$leaf getName]_balance_eco
        $leaf setDoNotTouch $held
        incr leaf_added $steps
        set change [expr {$steps * $step_delay}]
      }
    } elseif {$deviation > $step_delay / 2.0 - $flavour_reach / 2.0} {
      set removed [remove_chain $leaf [expr {int(round(($deviation + $flavour_reach / 2.0) / $step_delay))}]]
      incr leaf_removed $removed
      set change [expr {-$removed * $step_delay}]
    }
    foreach other $under {
      dict set adjusted $other [expr {[dict get $adjusted $other] + $change}]
    }
  }
  lappend report_lines [format "eco clock: tap %d, target %.1f ps, %3d leaves %s ps from it, median %.1f; %d gate feeds moved ahead of the tap (%.1f ps), %d tap buffers added, %d taken out, %d branches lifted onto the tap (%s ps) and %d buffers left without load taken out, %d leaf buffers added, %d removed, %d leaves with leaves below them" \
    $hop $target [dict size $leaves] $before_range $median $moved_chains $tap_gain $tap_steps $tap_removed $lifted [expr {$lifted ? [join $lift_gains ", "] : "none"}] $unloaded $leaf_added $leaf_removed $mixed]
}

# ----------------------------------------------------------------------------
# Far registers of a leaf
# ----------------------------------------------------------------------------
# The leaves whose register clock pins see more than sign-off's 60 ps get a
# copy for their far registers (top_clock_split.tcl).
lappend report_lines {*}[split_far_loads 60.0]
foreach line $report_lines {
  puts $line
}

# ----------------------------------------------------------------------------
# Setup and hold on the balanced clock
# ----------------------------------------------------------------------------
# A delay buffer scales with the corner more than the trunk's wire does: on
# the first ECO round's extraction the east turnaround, on tap 7's chain of
# nine buffers, was clocked 68 ps before hop 7's registers at SS but about
# 170 ps before them at FF, and its crossings into hop 7 missed hold at FF by
# up to 40.5 ps. Setup and hold are therefore repaired again here, as in
# top_eco.tcl: scan enable and test mode free and their own paths cut, the
# hold cells freed, setup first. The nets that exist keep their extraction;
# the new ones are timed without wire, as in the earlier rounds (EST-0027).
unset_case_analysis [get_ports {scan_en test_mode}]
unset_dont_use [get_lib_cells {*/HB*xp67_ASAP7_75t_L */HB*xp67_ASAP7_75t_R}]
set_false_path -from [get_ports {scan_en test_mode}]
repair_timing -setup -setup_margin 5 -repair_tns 100 -verbose
repair_timing -hold  -hold_margin  4 -verbose
unset_path_exceptions -from [get_ports {scan_en test_mode}]
read_sdc_checked $root/constraints/nxr_ring.func.sdc

# Every cell that is new in this round, the delay buffers and the repair's
set added {}
foreach inst [$block getInsts] {
  if {[lsearch -exact -sorted $present [$inst getName]] < 0} {
    lappend added $inst
  }
}

# ----------------------------------------------------------------------------
# Placement of the new buffers
# ----------------------------------------------------------------------------
detailed_placement
foreach name $locked {
  set inst [$block findInst $name]
  if {$inst ne "NULL"} {
    $inst setPlacementStatus PLACED
  }
}
check_placement -verbose
foreach inst $added {
  $inst setPlacementStatus FIRM
}

# ----------------------------------------------------------------------------
# Nets to reroute
# ----------------------------------------------------------------------------
# Every net whose pins changed, and the nets of the cells beside each new
# buffer (within 0.5 um across and one row up or down), whose pins meet the
# new cells' pins and the wires over their sites, as in top_eco.tcl. Global
# routing's incremental mode was opened before the first change, so that it
# sees the new nets.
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
foreach inst [neighbours [row_index $block] $added $units] {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ni {SIGNAL CLOCK}} continue
    if {[$net getNonDefaultRule] ne "NULL"} continue
    dict set beside_nets [$net getName] 1
  }
}

set reroute {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {SIGNAL CLOCK}} continue
  set name [$net getName]
  if {![dict exists $before $name] || [dict get $before $name] ne [net_pins $net]
      || [dict exists $beside_nets $name]} {
    lappend reroute $name
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
}
puts "eco clock: [llength $added] buffers added, [llength $reroute] nets to reroute"
global_route -end_incremental -congestion_report_file $eco/congestion.rpt

set unguided {}
foreach name $reroute {
  set net [$block findNet $name]
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && ![llength [$net getGuides]]} {
    lappend unguided $name
  }
}
if {[llength $unguided]} {
  error "eco clock: [llength $unguided] nets to reroute have no guides: [lrange $unguided 0 9]"
}

set report [open $eco/repair.rpt w]
foreach line $report_lines {
  puts $report $line
}
puts $report [format "%-22s %d" eco_clock_buffers [llength $added]]
puts $report [format "%-22s %d" eco_rerouted_nets [llength $reroute]]
close $report
report_timing $eco/eco_repaired_timing.rpt
write_db $eco/repaired.odb
