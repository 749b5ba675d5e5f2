# ----------------------------------------------------------------------------
# top_cts.tcl   Ring clock trunk and clock trees of the top
# ----------------------------------------------------------------------------

set level   nxr_ring
set corners {SS FF}
source [file dirname [info script]]/common_setup.tcl
source [file dirname [info script]]/top_setup.tcl

read_db $build/place.odb
prepare_design
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
read_sdc_checked $root/constraints/nxr_ring.func.sdc

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

# The trunk is estimated as M6. The trees below it are routed on M5 to M7, so
# every horizontal clock wire of the top is on M6.
set_wire_rc -clock -layer M6
set_routing_layers -signal M2-M7 -clock M5-M7

# ----------------------------------------------------------------------------
# Hop latency
# ----------------------------------------------------------------------------
# The top's own ring registers are clocked as late as the registers inside a
# hop, so every crossing sees the skew of a crossing between two hops. The
# target is the middle of the routed hop's latency at SS, derated late
# (hop_target_latency in top_setup.tcl).
lassign [hop_target_latency] hop_early hop_late hop_latency
puts [format "cts: hop latency %.1f to %.1f ps at SS, target %.1f ps" $hop_early $hop_late $hop_latency]

# ----------------------------------------------------------------------------
# Ring clock sinks
# ----------------------------------------------------------------------------
set root_net [[$block findBTerm ring_clk] getNet]
set hop_pins {}
set top_sinks {}
foreach iterm [$root_net getITerms] {
  set inst   [$iterm getInst]
  set master [[$inst getMaster] getName]
  if {$master eq "nxr_hop"} {
    lappend hop_pins [list [ord::dbu_to_microns [lindex [$iterm getAvgXY] 1]] $iterm]
  } elseif {[string match SDF* $master] || [string match DFF* $master] || [string match ICG* $master]} {
    lappend top_sinks $iterm
  } else {
    error "ring_clk drives [$inst getName] ($master), which is not a register, clock gate or hop"
  }
}
set hop_pins [lmap pair [lsort -real -index 0 $hop_pins] {lindex $pair 1}]
if {[llength $hop_pins] != 8} {
  error "ring_clk reaches [llength $hop_pins] hop clock pins, not 8"
}
set hop_x [lmap iterm $hop_pins {ord::dbu_to_microns [lindex [$iterm getAvgXY] 1]}]

# ----------------------------------------------------------------------------
# Trunk
# ----------------------------------------------------------------------------
# A balanced tree along the south band: the root at the clock pin, repeaters
# to the middle of the hop row, then for each half a middle buffer, a repeater
# halfway and, at the middle of the half, one buffer for each pair of hops,
# which drives the pair buffer between the two hops. Each pair buffer drives
# the clock pins of its two hops. Every hop sees the same buffers and the same
# length of wire, and every trunk net drives one or two loads over at most
# 95 um, since a longer net costs more in wire than a buffer saves.
#
# In the fourth top route the trunk took 415 ps to the hop pins at SS: the
# repeated part to the middle cost 0.46 ps/um, but the middle net ran 174 um
# to each side and each half net drove two pair buffers and four taps across
# 260 um, with slews of 155 to 198 ps at the far ends (run record "third ECO
# round"). The trunk's own buffers are SLVT: with LVT the trunk took 365 ps to
# the hop pins at SS in the first top route, which with the hop's own tree
# exceeds the 600 ps of insertion.
set trunk_cell BUFx16f_ASAP7_75t_SL
set pair_cell  BUFx12f_ASAP7_75t_SL
set trunk_y    5.4
set segment    95.0
set trunk      {}

proc trunk_buffer {name x driver_net {cell ""}} {
  global block trunk_cell trunk_y trunk units
  if {$cell eq ""} {
    set cell $trunk_cell
  }
  set master [[ord::get_db] findMaster $cell]
  set inst   [odb::dbInst_create $block $master $name]
  set net    [odb::dbNet_create $block ${name}_clk]
  $net setSigType CLOCK
  [$inst findITerm A] connect $driver_net
  [$inst findITerm Y] connect $net
  set site_x [expr {round($x * $units / 54.0) * 54}]
  $inst setLocation $site_x [expr {round(($trunk_y - 0.27) * $units)}]
  $inst setPlacementStatus PLACED
  lappend trunk $inst
  return $net
}

set pin_x    [ord::dbu_to_microns [[[$block findBTerm ring_clk] getBBox] xMin]]
set middle_x [expr {([lindex $hop_x 0] + [lindex $hop_x 7]) / 2.0}]

# Root and repeaters up to the middle, at most one segment apart
set net     [trunk_buffer trunk_root [expr {$pin_x - 2.0}] $root_net]
set root_out $net
set span    [expr {$pin_x - 2.0 - $middle_x}]
set steps   [expr {int(ceil($span / $segment))}]
for {set step 1} {$step < $steps} {incr step} {
  set net [trunk_buffer trunk_feed_$step [expr {$pin_x - 2.0 - $step * $span / $steps}] $net]
}
set feed_net $net

# Halves and pairs. The taps of the top's registers are fed at the middle of
# each half, beside the pairs' buffers, so they come a little ahead of the
# hops' pins and each tap can be delayed to the hops' registers. Their
# feeders keep the taps' wire off the hops' path. The tap of hop 7, which
# also clocks the east turnaround, hangs on the root's net 45 um away, far
# ahead of the hops, since the turnaround's tree is deeper than the hop's:
# fed beside the pairs, its registers came 68 ps after their target at the
# tree stage (trunk rebuild, first attempt).
set leaf_nets {}
set tap_nets  {}
foreach half {0 1} {
  set half_x    [expr {([lindex $hop_x [expr {4 * $half}]] + [lindex $hop_x [expr {4 * $half + 3}]]) / 2.0}]
  set side_net  [trunk_buffer trunk_middle_$half $middle_x $feed_net]
  set half_net  [trunk_buffer trunk_quarter_$half [expr {($middle_x + $half_x) / 2.0}] $side_net]
  foreach pair {0 1} {
    set first    [expr {4 * $half + 2 * $pair}]
    set index    [expr {$first / 2}]
    set pair_x   [expr {([lindex $hop_x $first] + [lindex $hop_x [expr {$first + 1}]]) / 2.0}]
    set branch   [trunk_buffer trunk_half_$index $half_x $half_net]
    set pair_net [trunk_buffer trunk_pair_$index $pair_x $branch $pair_cell]
    set feeder   [trunk_buffer trunk_tap_feed_$index $half_x $half_net $pair_cell]
    foreach hop [list $first [expr {$first + 1}]] {
      lappend leaf_nets $pair_net
      set tap_driver [expr {$hop == 7 ? $root_out : $feeder}]
      lappend tap_nets  [trunk_buffer trunk_tap_$hop [expr {[lindex $hop_x $hop] + 1.0}] $tap_driver BUFx12f_ASAP7_75t_L]
    }
  }
}

# Each hop's clock pin hangs on its pair's net.
foreach iterm $hop_pins leaf $leaf_nets {
  $iterm disconnect
  $iterm connect $leaf
}

# The top's ring registers and gates hang on the tap of the nearest hop, so
# the turnarounds take the taps of hop 0 and hop 7.
foreach iterm $top_sinks {
  set x       [ord::dbu_to_microns [lindex [$iterm getAvgXY] 1]]
  set nearest 0
  foreach hop {1 2 3 4 5 6 7} {
    if {abs($x - [lindex $hop_x $hop]) < abs($x - [lindex $hop_x $nearest])} {
      set nearest $hop
    }
  }
  $iterm disconnect
  $iterm connect [lindex $tap_nets $nearest]
}
puts "cts: trunk of [llength $trunk] buffers, [llength $top_sinks] top sinks on 8 taps"

# Wide wires on every trunk net. The deck forbids a width that is an even
# multiple of the minimum (M6.W.3, M7.W.3): the plan's double width left 10
# markers at the trunk's wire ends in the third top route. The LEF's width
# table allows 0.032, 0.16, 0.288 um and wider on M6 and M7, so they take
# 0.16 um, five times the minimum. Extracted, the fourth top route's trunk at
# three times the minimum had 17.6 ohm/um, and its wire took half of each
# 116 um stage's 55 ps (run record "trunk rebuild"). M5 takes twice its
# minimum here, and the route stage sets it back to its default width. The
# LEF's spacing table asks 72 nm beside an M6 or M7 wire wider than 33 nm;
# with 64 nm the router left a marker beside the trunk in the fourth top
# route (run record "third ECO round").
create_ndr -name trunk_rule \
  -width   {M5 0.048 M6 0.16 M7 0.16} \
  -spacing {M5 0.048 M6 0.072 M7 0.072}
foreach inst $trunk {
  assign_ndr -ndr trunk_rule -net [[[$inst findITerm Y] getNet] getName]
}

detailed_placement
global_connect
# The trunk stays as built, but the taps are the roots of the builder's trees.
foreach inst $trunk {
  $inst setPlacementStatus FIRM
  if {[string match trunk_tap_* [$inst getName]]} continue
  set_dont_touch [get_cells [$inst getName]]
  set_dont_touch [get_nets [[[$inst findITerm Y] getNet] getName]]
}
set_dont_touch [get_nets [$root_net getName]]

# ----------------------------------------------------------------------------
# Trees below the taps and of the other clocks
# ----------------------------------------------------------------------------
# The builder gets the taps, every gated net and the roots of the fabric and
# TAP clocks by name, so it leaves the trunk as it is. Its long-wire repair
# is left out, since it would buffer the trunk's own nets.
# The builder splits the list at spaces, so a gated net's escaped name would
# not be found. Those nets get plain names first.
set tree_nets [lmap net $tap_nets {$net getName}]
set gate_count 0
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    set gated [[$inst findITerm GCLK] getNet]
    $gated rename gated_clk_$gate_count
    lappend tree_nets gated_clk_$gate_count
    incr gate_count
  }
}
foreach port {fab_clk tap_tck} {
  lappend tree_nets [[[$block findBTerm $port] getNet] getName]
}

# The tree buffers are SLVT, as in the hop: the top's ring registers must
# arrive with the hop's, whose tree is SLVT.
clock_tree_synthesis \
  -clk_nets                     $tree_nets \
  -root_buf                     BUFx12_ASAP7_75t_SL \
  -buf_list                     {BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL} \
  -sink_clustering_enable \
  -sink_clustering_size         20 \
  -sink_clustering_max_diameter 30

# ----------------------------------------------------------------------------
# Gated branches
# ----------------------------------------------------------------------------
# The builder hangs the registers of each gate on an H-tree three buffers
# deep, and it never clusters a gated net. The turnarounds' gates each clock
# 64 registers in a column 130 um tall, and at the first attempt of the trunk
# rebuild the taps of hops 0 and 7, which clock the turnarounds, came 68 to
# 75 ps after the hops' registers. Each gate's tree is rebuilt here, as in the
# hop, as one driver beside the gate and a leaf for every 16 or so of its
# registers, cut along the long side of their spread. The builder's dummy
# loads on those trees go with their buffers.
set driver_master  [[ord::get_db] findMaster BUFx12_ASAP7_75t_SL]
set leaf_master    [[ord::get_db] findMaster BUFx12_ASAP7_75t_SL]
set sinks_per_leaf 16
set rebuilt 0
foreach gate [$block getInsts] {
  if {![string match ICG* [[$gate getMaster] getName]]} continue
  set gated   [[$gate findITerm GCLK] getNet]
  set sinks   {}
  set buffers {}
  set nets    {}
  set queue   [list $gated]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set child [$iterm getInst]
      if {[string match clkload* [$child getName]]} {
        lappend buffers $child
      } elseif {[string match BUF* [[$child getMaster] getName]]} {
        lappend buffers $child
        set output [[$child findITerm Y] getNet]
        if {$output ne "NULL"} {
          lappend queue $output
          lappend nets  $output
        }
      } elseif {[[$iterm getMTerm] getName] eq "CLK"} {
        lassign [$iterm getAvgXY] found x y
        lappend sinks [list $x $y $iterm]
      } else {
        error "gate [$gate getName] drives [$child getName] ([[$child getMaster] getName]), which is no register or buffer"
      }
    }
  }
  if {[llength $sinks] < 2} continue

  foreach sink $sinks { [lindex $sink 2] disconnect }
  foreach buffer $buffers { odb::dbInst_destroy $buffer }
  foreach net $nets { odb::dbNet_destroy $net }

  set xs [lmap sink $sinks { lindex $sink 0 }]
  set ys [lmap sink $sinks { lindex $sink 1 }]
  set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sinks  [lsort -real -index [expr {$height >= $width ? 1 : 0}] $sinks]
  set count  [expr {max(2, round([llength $sinks] / double($sinks_per_leaf)))}]
  set groups {}
  for {set i 0} {$i < $count} {incr i} {
    set first [expr {$i * [llength $sinks] / $count}]
    set last  [expr {($i + 1) * [llength $sinks] / $count - 1}]
    lappend groups [lrange $sinks $first $last]
  }

  set name   [string map {. _ \\ {} [ _ ] _} [$gate getName]]
  set driver [odb::dbInst_create $block $driver_master clkgate_driver_$name]
  set trunk_net [odb::dbNet_create $block clknet_gate_driver_$name]
  $trunk_net setSigType CLOCK
  [$driver findITerm A] connect $gated
  [$driver findITerm Y] connect $trunk_net
  lassign [$gate getLocation] x y
  $driver setLocation $x $y
  $driver setPlacementStatus PLACED

  set index 0
  foreach group $groups {
    set leaf [odb::dbInst_create $block $leaf_master clkgate_leaf${index}_$name]
    set net  [odb::dbNet_create $block clknet_gate_leaf${index}_$name]
    $net setSigType CLOCK
    [$leaf findITerm A] connect $trunk_net
    [$leaf findITerm Y] connect $net
    set sum_x 0.0
    set sum_y 0.0
    foreach sink $group {
      lassign $sink x y iterm
      $iterm connect $net
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
    }
    $leaf setLocation [expr {round($sum_x / [llength $group])}] [expr {round($sum_y / [llength $group])}]
    $leaf setPlacementStatus PLACED
    incr index
  }
  incr rebuilt
}
puts "cts: $rebuilt gated trees rebuilt"

# ----------------------------------------------------------------------------
# Gate feeds of the taps
# ----------------------------------------------------------------------------
# The builder reaches each tap's clock gates through an H-tree of its own:
# at the first attempt of the trunk rebuild, tap 0 reached the west
# turnaround's gates, 120 um north of it, through three buffers and a leaf
# that drove four gates 150 um apart, 141 ps with 58 ps of slew at the gates.
# The gates are regrouped here as in the hop: groups of at most 8 gates
# within 15 um, each under a buffer at its middle, fed from the tap through a
# repeater every 80 um or less.
set group_master [[ord::get_db] findMaster BUFx12_ASAP7_75t_SL]
set group_count  0
foreach hop {0 1 2 3 4 5 6 7} tap_net $tap_nets {
  set tap     [$block findInst trunk_tap_$hop]
  set gates   {}
  set buffers {}
  set nets    {}
  set queue   [list $tap_net]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set child [$iterm getInst]
      set name  [$child getName]
      if {[string match ICG* [[$child getMaster] getName]]} {
        if {$net ne $tap_net} {
          lappend gates $child
        }
      } elseif {[string match clkload* $name] && $net ne $tap_net} {
        lappend buffers $child
      } elseif {[string match "*_trunk_tap_${hop}_clk" $name]} {
        lappend buffers $child
        set output [[$child findITerm Y] getNet]
        if {$output ne "NULL"} {
          lappend queue $output
          lappend nets  $output
        }
      } elseif {$net ne $tap_net} {
        error "gate tree of tap $hop drives $name, which is no gate, buffer or dummy load"
      }
    }
  }
  if {![llength $gates]} continue
  foreach gate $gates { [$gate findITerm CLK] disconnect }
  foreach buffer $buffers {
    foreach iterm [$buffer getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] eq "CLOCK" && [$iterm isOutputSignal] == 0 && $net ne $tap_net && $net ni $nets} {
        error "gate tree of tap $hop: [$buffer getName] is fed from [$net getName], outside the tree"
      }
    }
  }
  foreach buffer $buffers { odb::dbInst_destroy $buffer }
  foreach net $nets { odb::dbNet_destroy $net }

  set groups {}
  foreach gate $gates {
    lassign [$gate getLocation] x y
    set placed 0
    for {set i 0} {$i < [llength $groups]} {incr i} {
      lassign [lindex $groups $i] members sum_x sum_y
      set count [llength $members]
      if {$count >= 8} continue
      if {abs($sum_x / $count - $x) + abs($sum_y / $count - $y) > 15 * $units} continue
      lset groups $i [list [linsert $members end $gate] [expr {$sum_x + $x}] [expr {$sum_y + $y}]]
      set placed 1
      break
    }
    if {!$placed} {
      lappend groups [list [list $gate] [expr {double($x)}] [expr {double($y)}]]
    }
  }

  lassign [$tap getLocation] tap_x tap_y
  foreach group $groups {
    lassign $group members sum_x sum_y
    set x [expr {round($sum_x / [llength $members])}]
    set y [expr {round($sum_y / [llength $members])}]
    set distance [expr {abs($x - $tap_x) + abs($y - $tap_y)}]
    set repeaters [expr {int(ceil($distance / (80.0 * $units))) - 1}]
    set feed $tap_net
    for {set step 1} {$step <= $repeaters} {incr step} {
      set share  [expr {double($step) / ($repeaters + 1)}]
      set name   clkgate_feed_${group_count}_$step
      set buffer [odb::dbInst_create $block $group_master $name]
      set net    [odb::dbNet_create $block clknet_$name]
      $net setSigType CLOCK
      [$buffer findITerm A] connect $feed
      [$buffer findITerm Y] connect $net
      $buffer setLocation [expr {round($tap_x + $share * ($x - $tap_x))}] [expr {round($tap_y + $share * ($y - $tap_y))}]
      $buffer setPlacementStatus PLACED
      set feed $net
    }
    set name   clkgate_group_$group_count
    set buffer [odb::dbInst_create $block $group_master $name]
    set net    [odb::dbNet_create $block clknet_$name]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $feed
    [$buffer findITerm Y] connect $net
    foreach gate $members {
      [$gate findITerm CLK] connect $net
    }
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    puts [format "cts: tap %d, gate group %d of %d gates at (%.1f, %.1f), %d repeaters" \
      $hop $group_count [llength $members] [expr {$x / double($units)}] [expr {$y / double($units)}] $repeaters]
    incr group_count
  }
}

# ----------------------------------------------------------------------------
# Leaf buffers far from their registers
# ----------------------------------------------------------------------------
# The builder can hang a small group of registers on a leaf buffer far from
# them: in the third top route, six control-pipeline registers in the south
# band were clocked by a leaf buffer 78 um north in the east turnaround, and
# their clock pins had 95 ps of slew at TT against 60. A leaf buffer more
# than 30 um from one of its sinks (the builder's cluster diameter) moves to
# the middle of its sinks, and the legalizer places it there.
set moved 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set driver ""
  set sinks  {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } else {
      lappend sinks $iterm
    }
  }
  if {$driver eq "" || ![string match clkbuf_* [$driver getName]] || ![llength $sinks]} continue
  if {[lsearch -exact $trunk $driver] >= 0} continue
  set leaf 1
  foreach iterm $sinks {
    if {[[$iterm getMTerm] getName] ni {CLK}} {
      set leaf 0
    }
  }
  if {!$leaf} continue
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
  if {$far <= 30.0 * $units} continue
  set x [expr {round($sum_x / [llength $sinks])}]
  set y [expr {round($sum_y / [llength $sinks])}]
  puts [format "cts: leaf %s moved from (%.1f, %.1f) to (%.1f, %.1f), %d sinks up to %.1f um away" \
    [$driver getName] [ord::dbu_to_microns $driver_x] [ord::dbu_to_microns $driver_y] \
    [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] [llength $sinks] [ord::dbu_to_microns [expr {round($far)}]]]
  $driver setLocation $x $y
  $driver setPlacementStatus PLACED
  incr moved
}
puts "cts: $moved leaf buffers moved to their sinks"
detailed_placement

set ::clock_tree_built 1
read_sdc_checked $root/constraints/nxr_ring.func.sdc
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Tap delay
# ----------------------------------------------------------------------------
# The builder gives each tap one tree for its registers and one for its clock
# gates, but does not balance the gated registers, which sit a gate deeper,
# against the others. The tap's registers must arrive the hop latency after
# the hop's clock pin, so the tap and then its early leaves are delayed to
# that target.
proc mean_arrival {pins} {
  set total 0.0
  foreach pin $pins {
    set total [expr {$total + [get_property [get_pins $pin] arrival_max_rise]}]
  }
  return [expr {$total / [llength $pins]}]
}

# Puts delay buffers in front of inst while the mean arrival of registers is
# before target, and returns their number. A buffer that would leave the mean
# further past the target than it was before is taken out again: with a stop
# at 8 ps short of the target, a last buffer of some 20 ps left tap 0's
# registers 14.4 ps past their target in the fourth top route's tree stage.
proc delay_to {inst registers target prefix} {
  global block trunk
  set cell  [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
  set count 0
  set mean  [mean_arrival $registers]
  while {$mean < $target && $count < 40} {
    set input  [$inst findITerm A]
    set driver [$input getNet]
    set name   ${prefix}_delay_$count
    set buffer [odb::dbInst_create $block $cell $name]
    set net    [odb::dbNet_create $block ${name}_clk]
    $net setSigType CLOCK
    set held [$driver isDoNotTouch]
    $driver setDoNotTouch 0
    [$buffer findITerm A] connect $driver
    [$buffer findITerm Y] connect $net
    $input disconnect
    $input connect $net
    $buffer setLocation {*}[$inst getLocation]
    $buffer setPlacementStatus PLACED
    estimate_parasitics -placement
    set later [mean_arrival $registers]
    if {$later - $target > $target - $mean} {
      $input disconnect
      $input connect $driver
      odb::dbInst_destroy $buffer
      odb::dbNet_destroy $net
      $driver setDoNotTouch $held
      estimate_parasitics -placement
      break
    }
    $driver setDoNotTouch $held
    lappend trunk $buffer
    incr count
    set mean $later
  }
  return $count
}

# Each leaf buffer of a tap and the registers that it drives
proc tap_leaves {net} {
  set leaves {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    set driver ""
    set pins   {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isOutputSignal]} {
        set driver $inst
        continue
      }
      set master [[$inst getMaster] getName]
      if {[string match BUF* $master] || [string match ICG* $master]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend nets [$output getNet]
          }
        }
      } elseif {[[$iterm getMTerm] getName] eq "CLK"} {
        lappend pins "[$inst getName]/CLK"
      }
    }
    if {[llength $pins] && $driver ne ""} {
      dict lappend leaves $driver {*}$pins
    }
  }
  return $leaves
}

# Puts a chain of count delay buffers in front of a leaf buffer.
proc delay_chain {leaf count prefix} {
  global block trunk
  set cell   [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
  set input  [$leaf findITerm A]
  set driver [$input getNet]
  set held   [$driver isDoNotTouch]
  $driver setDoNotTouch 0
  set feed   $driver
  for {set index 0} {$index < $count} {incr index} {
    set buffer [odb::dbInst_create $block $cell ${prefix}_$index]
    set net    [odb::dbNet_create $block ${prefix}_${index}_clk]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $feed
    [$buffer findITerm Y] connect $net
    $buffer setLocation {*}[$leaf getLocation]
    $buffer setPlacementStatus PLACED
    lappend trunk $buffer
    set feed $net
  }
  $input disconnect
  $input connect $feed
  $driver setDoNotTouch $held
}

# The whole tap is delayed until its latest leaf reaches the target, and then
# every leaf that is earlier by about one delay buffer (24 ps at SS) or more
# gets its own buffers, in two passes, at most 8 a pass. The first attempt of
# the trunk rebuild balanced only each tap's branches and its mean: its
# registers then spread from 418 to 577 ps at this estimate, against 498 ps.
set step_delay 24.0
set delay_report {}
foreach hop {0 1 2 3 4 5 6 7} tap_net $tap_nets {
  set tap     [$block findInst trunk_tap_$hop]
  set leaves  [tap_leaves $tap_net]
  if {![dict size $leaves]} {
    error "tap of hop $hop clocks no register"
  }
  set hop_pin "[[[lindex $hop_pins $hop] getInst] getName]/ring_clk"
  set target  [expr {[get_property [get_pins $hop_pin] arrival_max_rise] + $hop_latency}]

  set latest  {}
  set latest_mean -1e9
  dict for {leaf pins} $leaves {
    set mean [mean_arrival $pins]
    if {$mean > $latest_mean} {
      set latest_mean $mean
      set latest $pins
    }
  }
  set count [delay_to $tap $latest $target trunk_tap_$hop]

  set chained 0
  foreach pass {1 2} {
    dict for {leaf pins} $leaves {
      if {$leaf eq $tap || ![string match BUF* [[$leaf getMaster] getName]]} continue
      set steps [expr {min(8, int(round(($target - [mean_arrival $pins]) / $step_delay)))}]
      if {$steps > 0} {
        delay_chain $leaf $steps [$leaf getName]_balance${pass}
        incr chained $steps
      }
    }
    estimate_parasitics -placement
  }

  set means [lmap {leaf pins} $leaves { mean_arrival $pins }]
  set registers [concat {*}[dict values $leaves]]
  lappend delay_report [format "cts: tap %d, %4d registers on %3d leaves, %2d + %3d delay buffers, leaves %.1f to %.1f ps, mean %.1f ps against %.1f ps" \
    $hop [llength $registers] [dict size $leaves] $count $chained \
    [tcl::mathfunc::min {*}$means] [tcl::mathfunc::max {*}$means] [mean_arrival $registers] $target]
}
foreach line $delay_report {
  puts $line
}
detailed_placement
global_connect
foreach inst $trunk {
  $inst setPlacementStatus FIRM
  set_dont_touch [get_cells [$inst getName]]
}
write_db $build/cts_tree.odb

# ----------------------------------------------------------------------------
# Timing repair at both corners
# ----------------------------------------------------------------------------
# Scan enable and test mode are left free for hold repair of the shift paths,
# and their own paths are cut in this session only, as in the hop.
estimate_parasitics -placement
report_timing $build/cts_pre_repair_timing.rpt

unset_case_analysis [get_ports {scan_en test_mode}]
set_false_path -from [get_ports {scan_en test_mode}]
repair_timing -setup -setup_margin 20 -repair_tns 100 -verbose
unset_dont_use [get_lib_cells {*/HB*xp67_ASAP7_75t_L */HB*xp67_ASAP7_75t_R}]
repair_timing -hold -hold_margin 10 -verbose
detailed_placement
check_placement -verbose

# ----------------------------------------------------------------------------
# Checks and report
# ----------------------------------------------------------------------------
unset_path_exceptions -from [get_ports {scan_en test_mode}]
read_sdc_checked $root/constraints/nxr_ring.func.sdc
global_connect
estimate_parasitics -placement

check_constraints
check_macros
check_supplies
report_stage $build/cts.rpt
set report [open $build/cts.rpt a]
foreach line $delay_report {
  puts $report $line
}
close $report
report_timing $build/cts_timing.rpt
report_clock_tree $build/cts_clock.rpt

write_db $build/cts.odb
