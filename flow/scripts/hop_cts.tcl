# ----------------------------------------------------------------------------
# hop_cts.tcl   Clock tree and post-tree repair of the hop
# ----------------------------------------------------------------------------

set level   nxr_hop
set corners {SS FF}
source [file dirname [info script]]/common_setup.tcl

read_db $build/place.odb
prepare_design
read_sdc_checked $root/constraints/nxr_hop.func.sdc

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Clock wires
# ----------------------------------------------------------------------------
# The platform estimates clock wire at about 51 ohm/um. The tree is routed on
# M4 to M6 and is estimated as M5, which has 19 ohm/um.
set_wire_rc -clock -layer M5
set_routing_layers -clock M4-M6

# ----------------------------------------------------------------------------
# SRAM clock pins
# ----------------------------------------------------------------------------
# The tree builder gives macros a tree of their own, which clocks the SRAMs
# well away from the registers. Their clock pins are taken off the net here
# and joined to the register tree once it is built.
set srams {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set pin [$inst findITerm clk]
  if {$pin eq "NULL" || [$pin getNet] eq "NULL"} {
    error "SRAM [$inst getName] has no clock"
  }
  lappend srams $inst [$pin getNet]
  $pin disconnect
}

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------
# The builder finds the lane clock gates below ring_clk and gives each gated
# net a tree of its own, built ahead of the root's tree so that the root sees
# the gated trees' insertion delay. Naming the nets with -clk_nets instead
# balanced the gated banks about 25 ps worse against the ungated registers.
# Only the register tree is kept as built. The gate tree and the gated trees
# are rebuilt below.
#
# The clock buffers are SLVT, which takes about 25 ps off the latency at SS
# for some 330 cells.
set root_net [[$block findBTerm ring_clk] getNet]

clock_tree_synthesis \
  -root_buf                      BUFx12_ASAP7_75t_SL \
  -buf_list                      {BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL} \
  -sink_clustering_enable \
  -sink_clustering_size          16 \
  -sink_clustering_max_diameter  20 \
  -macro_clustering_size         8 \
  -macro_clustering_max_diameter 20 \
  -dont_use_dummy_load \
  -repair_clock_nets

# Every gate must drive its registers through a tree. A gate whose output
# still reaches registers directly has been left out.
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
    if {[string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
      error "clock gate [$inst getName] drives registers with no tree"
    }
  }
}

# ----------------------------------------------------------------------------
# Balancing buffers
# ----------------------------------------------------------------------------
# The builder's delay buffers matched the gated trees that are rebuilt below,
# so they are taken out.
set delay_buffers {}
foreach inst [$block getInsts] {
  if {[string match delaybuf_* [$inst getName]]} {
    lappend delay_buffers $inst
  }
}
foreach inst $delay_buffers {
  set input  [[$inst findITerm A] getNet]
  set output [[$inst findITerm Y] getNet]
  odb::dbInst_destroy $inst
  foreach iterm [$output getITerms] {
    $iterm disconnect
    $iterm connect $input
  }
  odb::dbNet_destroy $output
}

# ----------------------------------------------------------------------------
# Gate tree
# ----------------------------------------------------------------------------
# The builder reaches the gates through a root, an H-tree level and a cluster
# buffer, and splits the two gate columns between branches. The gates are
# regrouped here by place and reached through a root and one group buffer.
set gates {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend gates $inst
  }
}

set tree_buffers [dict create]
foreach gate $gates {
  set net [[$gate findITerm CLK] getNet]
  while {$net ne $root_net} {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    dict set tree_buffers [$driver getName] $driver
    set net [[$driver findITerm A] getNet]
  }
}
foreach gate $gates {
  [$gate findITerm CLK] disconnect
}
dict for {name buffer} $tree_buffers {
  set output [[$buffer findITerm Y] getNet]
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $output
}

set group_size     8
set group_diameter [expr {15 * [$block getDbUnitsPerMicron]}]
set groups         {}
foreach gate $gates {
  lassign [$gate getLocation] x y
  set placed 0
  for {set i 0} {$i < [llength $groups]} {incr i} {
    lassign [lindex $groups $i] members sum_x sum_y
    set count [llength $members]
    if {$count >= $group_size} continue
    if {abs($sum_x / $count - $x) + abs($sum_y / $count - $y) > $group_diameter} continue
    lset groups $i [list [linsert $members end $gate] [expr {$sum_x + $x}] [expr {$sum_y + $y}]]
    set placed 1
    break
  }
  if {!$placed} {
    lappend groups [list [list $gate] [expr {double($x)}] [expr {double($y)}]]
  }
}

set root_master  [[ord::get_db] findMaster BUFx16f_ASAP7_75t_SL]
set group_master [[ord::get_db] findMaster BUFx12_ASAP7_75t_SL]
set gate_root    [odb::dbInst_create $block $root_master clkbuf_gate_root]
set trunk        [odb::dbNet_create $block clknet_gate_root]
$trunk setSigType CLOCK
[$gate_root findITerm A] connect $root_net
[$gate_root findITerm Y] connect $trunk

# Gates within 40 um of the pin are fed from the pin through a chain of four
# buffers, which stands in for the root and its wire. Hung on the root, they
# would add some 100 um of wire to every other gate's path.
set pin_y        [[[$block findBTerm ring_clk] getBBox] yMax]
set band         [expr {40 * [$block getDbUnitsPerMicron]}]
set chain_length 4
set index        0
set root_x 0.0
set root_y 0.0
set count  0
foreach group $groups {
  lassign $group members sum_x sum_y
  set x [expr {round($sum_x / [llength $members])}]
  set y [expr {round($sum_y / [llength $members])}]
  set buffer [odb::dbInst_create $block $group_master clkbuf_gate_group_$index]
  set net    [odb::dbNet_create $block clknet_gate_group_$index]
  $net setSigType CLOCK
  if {$y - $pin_y < $band} {
    set feed $root_net
    for {set stage 0} {$stage < $chain_length} {incr stage} {
      set chain [odb::dbInst_create $block $group_master clkbuf_gate_chain_${index}_$stage]
      set link  [odb::dbNet_create $block clknet_gate_chain_${index}_$stage]
      $link setSigType CLOCK
      [$chain findITerm A] connect $feed
      [$chain findITerm Y] connect $link
      $chain setLocation $x $y
      $chain setPlacementStatus PLACED
      set feed $link
    }
    [$buffer findITerm A] connect $feed
  } else {
    [$buffer findITerm A] connect $trunk
    set root_x [expr {$root_x + $x}]
    set root_y [expr {$root_y + $y}]
    incr count
  }
  [$buffer findITerm Y] connect $net
  foreach gate $members {
    [$gate findITerm CLK] connect $net
  }
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  puts [format "cts: gate group %d of %d gates at %.1f %.1f um" $index [llength $members] [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
  incr index
}
$gate_root setLocation [expr {round($root_x / $count)}] [expr {round($root_y / $count)}]
$gate_root setPlacementStatus PLACED

# ----------------------------------------------------------------------------
# Gated branches
# ----------------------------------------------------------------------------
# The builder hangs the registers of each gate on an H-tree three buffers
# deep, and it never clusters a gated net. Each gate's tree is rebuilt here as
# one driver beside the gate and a leaf for every 16 or so of its registers,
# cut along the long side of their spread.
set driver_master  [[ord::get_db] findMaster BUFx12_ASAP7_75t_SL]
set leaf_master    [[ord::get_db] findMaster BUFx12_ASAP7_75t_SL]
set sinks_per_leaf 16
set far_limit      [expr {20 * [$block getDbUnitsPerMicron]}]

# Groups of at most size sinks (x y iterm triples) spanning at most limit,
# cut across the middle of the longer side of each group's spread until they
# are small enough. A single cut along the longer side of the whole spread,
# as first written, grouped one of u_inject's lane 2 registers 62 um south of
# the other 13 of its leaf, which lay side by side in x: its clock pin had
# 66 ps of slew at TT against 60 in the sign-off of the leaf balancing
# trial. Halving by count left it there too, with two others split off by
# the rule below; cut at the middle, a far register ends in a group of its
# own region.
proc bisect_sinks {sinks size limit} {
  set xs [lmap sink $sinks { lindex $sink 0 }]
  set ys [lmap sink $sinks { lindex $sink 1 }]
  set x0 [tcl::mathfunc::min {*}$xs]
  set y0 [tcl::mathfunc::min {*}$ys]
  set width  [expr {[tcl::mathfunc::max {*}$xs] - $x0}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - $y0}]
  if {[llength $sinks] <= 1 || ([llength $sinks] <= $size && max($width, $height) <= $limit)} {
    return [list $sinks]
  }
  set axis   [expr {$height >= $width ? 1 : 0}]
  set middle [expr {$axis ? $y0 + $height / 2.0 : $x0 + $width / 2.0}]
  set low  {}
  set high {}
  foreach sink $sinks {
    if {[lindex $sink $axis] <= $middle} {
      lappend low $sink
    } else {
      lappend high $sink
    }
  }
  if {![llength $low] || ![llength $high]} {
    set sinks [lsort -real -index $axis $sinks]
    set half  [expr {[llength $sinks] / 2}]
    set low   [lrange $sinks 0 [expr {$half - 1}]]
    set high  [lrange $sinks $half end]
  }
  return [concat [bisect_sinks $low $size $limit] [bisect_sinks $high $size $limit]]
}

# Index of the sink of group (x y iterm triples) that lies more than limit
# from the middle of the others and more than three times their median
# distance from it, the farthest such, or -1
proc far_sink {group limit} {
  set worst -1
  set worst_distance 0
  for {set i 0} {$i < [llength $group]} {incr i} {
    set others [lreplace $group $i $i]
    set cx 0.0
    set cy 0.0
    foreach sink $others {
      set cx [expr {$cx + [lindex $sink 0] / double([llength $others])}]
      set cy [expr {$cy + [lindex $sink 1] / double([llength $others])}]
    }
    set distances [lsort -real [lmap sink $others {
      expr {abs([lindex $sink 0] - $cx) + abs([lindex $sink 1] - $cy)}
    }]]
    set median [lindex $distances [expr {[llength $distances] / 2}]]
    lassign [lindex $group $i] x y
    set distance [expr {abs($x - $cx) + abs($y - $cy)}]
    if {$distance > $limit && $distance > 3 * $median && $distance > $worst_distance} {
      set worst $i
      set worst_distance $distance
    }
  }
  return $worst
}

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
      if {[string match BUF* [[$child getMaster] getName]]} {
        lappend buffers $child
        set output [[$child findITerm Y] getNet]
        if {$output ne "NULL"} {
          lappend queue $output
          lappend nets  $output
        }
      } else {
        lassign [$iterm getAvgXY] found x y
        lappend sinks [list $x $y $iterm]
      }
    }
  }

  foreach sink $sinks { [lindex $sink 2] disconnect }
  foreach buffer $buffers { odb::dbInst_destroy $buffer }
  foreach net $nets { odb::dbNet_destroy $net }

  set groups [bisect_sinks $sinks $sinks_per_leaf $far_limit]

  # A register placed away from the rest of its group gets a leaf of its
  # own: in the first run of leaf balancing, one of u_drop's lane 4 registers
  # lay far from its leaf's other 15 and came 10 ps after them at SS on the
  # routed hop, with 71 ps of slew. A sink is split off when it lies more
  # than 20 um from the middle of the others and more than three times as far
  # as their median, at most two a group. The leaf balancing below pads its
  # leaf to the others.
  set split {}
  foreach group $groups {
    set far_sinks {}
    while {[llength $group] > 2 && [llength $far_sinks] < 2} {
      set worst [far_sink $group $far_limit]
      if {$worst < 0} break
      lappend far_sinks [lindex $group $worst]
      set group [lreplace $group $worst $worst]
    }
    lappend split $group
    foreach sink $far_sinks {
      lappend split [list $sink]
      puts [format "cts: %s has a leaf of its own" [[[lindex $sink 2] getInst] getName]]
    }
  }
  set groups $split

  set name   [string map {. _ \\ {} [ _ ] _} [$gate getName]]
  set driver [odb::dbInst_create $block $driver_master clkgate_driver_$name]
  set trunk  [odb::dbNet_create $block clknet_gate_driver_$name]
  $trunk setSigType CLOCK
  [$driver findITerm A] connect $gated
  [$driver findITerm Y] connect $trunk
  lassign [$gate getLocation] x y
  $driver setLocation $x $y
  $driver setPlacementStatus PLACED

  set index 0
  foreach group $groups {
    set leaf [odb::dbInst_create $block $leaf_master clkgate_leaf${index}_$name]
    set net  [odb::dbNet_create $block clknet_gate_leaf${index}_$name]
    $net setSigType CLOCK
    [$leaf findITerm A] connect $trunk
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
}

# ----------------------------------------------------------------------------
# Pin buffer
# ----------------------------------------------------------------------------
# The port's own driver would carry the wire to both tree roots, some 90 um
# into the hop. A buffer at the pin takes that wire instead.
set pin_master [[ord::get_db] findMaster BUFx16f_ASAP7_75t_SL]
set pin_buffer [odb::dbInst_create $block $pin_master clkbuf_ring_clk_pin]
set pin_net    [odb::dbNet_create $block clknet_ring_clk_pin]
$pin_net setSigType CLOCK
foreach iterm [$root_net getITerms] {
  $iterm disconnect
  $iterm connect $pin_net
}
[$pin_buffer findITerm A] connect $root_net
[$pin_buffer findITerm Y] connect $pin_net
set pin_box [[$block findBTerm ring_clk] getBBox]
$pin_buffer setLocation [$pin_box xMin] [expr {[$pin_box yMax] + 1000}]
$pin_buffer setPlacementStatus PLACED

# ----------------------------------------------------------------------------
# SRAM clock pins on the register tree
# ----------------------------------------------------------------------------
# Each SRAM gets a leaf buffer of its own beside its clock pin, driven from
# the same net as the nearest leaf of the ungated tree, so the SRAM is clocked
# with the registers on that leaf. A leaf is a buffer whose net reaches
# registers and no further buffer: the builder also hangs a few registers on
# the nets of its third level, and an SRAM hung beside such a buffer was
# clocked a level early, some 40 ps ahead of the registers at SS.
proc ungated {net root_net} {
  while {$net ne $root_net} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
      return 0
    }
    set net [[$driver findITerm A] getNet]
  }
  return 1
}

set leaves {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" || $net eq $root_net} continue
  set registers 0
  set buffers   0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set master [[[$iterm getInst] getMaster] getName]
    if {[string match SDFH* $master]} {
      incr registers
    } elseif {[string match BUF* $master]} {
      incr buffers
    }
  }
  if {$registers && !$buffers && [ungated $net $root_net]} {
    lappend leaves $net
  }
}

foreach {sram old_net} $srams {
  set pin [$sram findITerm clk]
  lassign [$pin getAvgXY] found pin_x pin_y
  set nearest ""
  foreach net $leaves {
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} continue
      lassign [[$iterm getInst] getLocation] x y
      set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
      if {$nearest eq "" || $distance < $best} {
        set nearest [$iterm getInst]
        set best    $distance
      }
    }
  }
  if {$nearest eq ""} {
    error "no leaf of the ungated tree found for [$sram getName]"
  }
  set name   [string map {. _} [$sram getName]]
  set buffer [odb::dbInst_create $block [$nearest getMaster] clkbuf_${name}]
  set net    [odb::dbNet_create $block clknet_${name}]
  $net setSigType CLOCK
  [$buffer findITerm A] connect [[$nearest findITerm A] getNet]
  [$buffer findITerm Y] connect $net
  $pin connect $net
  $buffer setLocation [expr {round($pin_x)}] [expr {round($pin_y)}]
  $buffer setPlacementStatus PLACED
  puts [format "cts: %s clocked beside %s, %.1f um away" \
    [$sram getName] [$nearest getName] [expr {$best / 1000.0}]]
}
# ----------------------------------------------------------------------------
# Leaf balancing
# ----------------------------------------------------------------------------
# Built as above, the registers spread over 37 ps at SS on the routed hop, the
# SRAMs aside (run record "hop tree rebuild"), against the plan's 25: the
# leaves are reached between about 178 and 204 ps, while the registers of one
# leaf lie within 2 ps of each other (median). So each leaf is measured on the
# placement estimate against a target arrival and given the pads or the size
# that bring it nearest (hop_clock_balance.tcl); the route stage balances
# again on the global route. A register that the builder hung on a net of
# buffers is first moved to the nearest leaf.
set_propagated_clock [all_clocks]

source [file dirname [info script]]/hop_clock_balance.tcl

set moved 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set registers {}
  set buffers 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set master [[[$iterm getInst] getMaster] getName]
    if {[string match SDFH* $master]} {
      lappend registers $iterm
    } elseif {[string match BUF* $master]} {
      incr buffers
    }
  }
  if {!$buffers || ![llength $registers]} continue
  set leaves [clock_leaves $block]
  foreach iterm $registers {
    lassign [$iterm getAvgXY] found x y
    set nearest ""
    foreach leaf $leaves {
      if {![ungated [[$leaf findITerm Y] getNet] $root_net]} continue
      lassign [$leaf getLocation] lx ly
      set distance [expr {abs($lx - $x) + abs($ly - $y)}]
      if {$nearest eq "" || $distance < $best} {
        set nearest $leaf
        set best    $distance
      }
    }
    if {$nearest eq ""} {
      error "no leaf for [[$iterm getInst] getName], which hangs on [$net getName]"
    }
    $iterm disconnect
    $iterm connect [[$nearest findITerm Y] getNet]
    puts [format "cts: %s moved from %s to %s, %.1f um away" [[$iterm getInst] getName] \
      [$net getName] [[[$nearest findITerm Y] getNet] getName] [expr {$best / 1000.0}]]
    incr moved
  }
}
puts "cts: $moved registers moved from buffer nets to leaves"

set leaves [clock_leaves $block]
balance_leaves $block $leaves placement early_late

global_connect
detailed_placement

# ----------------------------------------------------------------------------
# Port budgets on the built tree
# ----------------------------------------------------------------------------
# The constraints are read again, so that the port delays count from the
# register nearest the mean clock arrival at each corner.
set ::clock_tree_built 1
estimate_parasitics -placement
read_sdc_checked $root/constraints/nxr_hop.func.sdc
estimate_parasitics -placement
report_timing $build/cts_pre_repair_timing.rpt

# ----------------------------------------------------------------------------
# Timing repair at both corners
# ----------------------------------------------------------------------------
# Scan enable is left free, so that the shift paths into SI get hold repair as
# well. Its own paths are cut in this session only: no mode times scan enable
# switching (it is held by case analysis in both), and left in, its long
# placement tree reads as false setup misses that stop hold repair at every SE
# pin near the port.
unset_case_analysis [get_ports scan_en]
set_false_path -from [get_ports scan_en]

repair_timing -setup -setup_margin 20 -repair_tns 100 -verbose

# The hold delay cells are barred with the other weak cells. Freed for hold
# repair, they pad the ring inputs with less than half the area of buffers.
unset_dont_use [get_lib_cells {*/HB*xp67_ASAP7_75t_L */HB*xp67_ASAP7_75t_R}]

# The margin covers the difference between this estimate and the extracted
# layout and the few picoseconds that flat timing adds at the top.
repair_timing -hold -hold_margin 10 -verbose

detailed_placement
check_placement -verbose

# ----------------------------------------------------------------------------
# Checks and report
# ----------------------------------------------------------------------------
unset_path_exceptions -from [get_ports scan_en]
set_case_analysis 0 [get_ports scan_en]
global_connect
estimate_parasitics -placement

check_constraints
check_macros
check_supplies
report_stage $build/cts.rpt
report_timing $build/cts_timing.rpt
report_clock_tree $build/cts_clock.rpt

write_db $build/cts.odb
