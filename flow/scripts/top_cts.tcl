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
# target is the middle of the routed hop's latency at SS.
set clock_report [open $hop_views/nxr_hop_slow_clock.rpt]
set text [read $clock_report]
close $clock_report
if {![regexp -line {^\s*([0-9.]+)\s+([0-9.]+)\s+latency\s*$} $text -> hop_early hop_late]} {
  error "no latency line in $hop_views/nxr_hop_slow_clock.rpt"
}
set hop_latency [expr {($hop_early + $hop_late) / 2.0}]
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
# A binary tree along the south band: the root at the clock pin, repeaters to
# the middle of the hop row, then buffers at the middle of each half and of
# each pair of hops. Each pair buffer drives the clock pins of its two hops.
# Every hop sees the same number of buffers and the same length of wire.
# Buffer delay, not wire, dominates each stage, so the stages are few and
# long, and the trunk's own buffers are SLVT: with LVT the trunk took 365 ps
# to the hop pins at SS, which with the hop's own tree exceeds the 600 ps of
# insertion.
set trunk_cell BUFx16f_ASAP7_75t_SL
set trunk_y    5.4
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

# Root and repeaters up to the middle, at most 120 um apart
set net     [trunk_buffer trunk_root [expr {$pin_x - 2.0}] $root_net]
set span    [expr {$pin_x - 2.0 - $middle_x}]
set steps   [expr {int(ceil($span / 120.0))}]
for {set step 1} {$step < $steps} {incr step} {
  set net [trunk_buffer trunk_feed_$step [expr {$pin_x - 2.0 - $step * $span / $steps}] $net]
}
set middle_net [trunk_buffer trunk_middle $middle_x $net]

# Halves and pairs. The taps of the top's registers hang on the halves, one
# stage ahead of the hops, so that each tap can be delayed to the hops'
# registers, the turnarounds' deep trees too.
set leaf_nets {}
set tap_nets  {}
foreach half {0 1} {
  set half_x   [expr {([lindex $hop_x [expr {4 * $half}]] + [lindex $hop_x [expr {4 * $half + 3}]]) / 2.0}]
  set half_net [trunk_buffer trunk_half_$half $half_x $middle_net]
  foreach pair {0 1} {
    set first    [expr {4 * $half + 2 * $pair}]
    set pair_x   [expr {([lindex $hop_x $first] + [lindex $hop_x [expr {$first + 1}]]) / 2.0}]
    set pair_net [trunk_buffer trunk_pair_[expr {$first / 2}] $pair_x $half_net BUFx12f_ASAP7_75t_SL]
    foreach hop [list $first [expr {$first + 1}]] {
      lappend leaf_nets $pair_net
      lappend tap_nets  [trunk_buffer trunk_tap_$hop [expr {[lindex $hop_x $hop] + 1.0}] $half_net BUFx12f_ASAP7_75t_L]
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

# Wide wires at double spacing on every trunk net. The deck forbids a width
# that is an even multiple of the minimum (M6.W.3, M7.W.3): the plan's double
# width left 10 markers at the trunk's wire ends in the third top route. M6
# and M7 therefore take three times the minimum width, the least odd
# multiple above double, and M5 twice (the route stage sets M5 back to its
# default width).
create_ndr -name trunk_rule \
  -width   {M5 0.048 M6 0.096 M7 0.096} \
  -spacing {M5 0.048 M6 0.064 M7 0.064}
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

clock_tree_synthesis \
  -clk_nets                     $tree_nets \
  -root_buf                     BUFx12_ASAP7_75t_L \
  -buf_list                     {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
  -sink_clustering_enable \
  -sink_clustering_size         20 \
  -sink_clustering_max_diameter 30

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
# gates, but does not balance the gated registers, which sit three buffers and
# a gate deeper, against the others. Each branch of a tap is therefore delayed
# to the latest, and then the whole tap to the hops: the tap's registers must
# arrive the hop latency after the hop's clock pin. Buffers go in front of a
# branch until its mean arrival is within 8 ps of its target.
proc branch_registers {net} {
  set pins {}
  set nets [list $net]
  while {[llength $nets]} {
    set net  [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst   [$iterm getInst]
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
  }
  return $pins
}

proc mean_arrival {pins} {
  set total 0.0
  foreach pin $pins {
    set total [expr {$total + [get_property [get_pins $pin] arrival_max_rise]}]
  }
  return [expr {$total / [llength $pins]}]
}

# Puts delay buffers in front of inst until the mean arrival of registers
# reaches target, and returns their number.
proc delay_to {inst registers target prefix} {
  global block trunk
  set cell  [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
  set count 0
  while {$target - [mean_arrival $registers] >= 8.0 && $count < 40} {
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
    $driver setDoNotTouch $held
    $buffer setLocation {*}[$inst getLocation]
    $buffer setPlacementStatus PLACED
    lappend trunk $buffer
    incr count
    estimate_parasitics -placement
  }
  return $count
}

set delay_report {}
foreach hop {0 1 2 3 4 5 6 7} tap_net $tap_nets {
  set tap       [$block findInst trunk_tap_$hop]
  set registers [branch_registers $tap_net]
  if {![llength $registers]} {
    error "tap of hop $hop clocks no register"
  }

  set branches {}
  foreach iterm [$tap_net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
      set pins [branch_registers [[$inst findITerm Y] getNet]]
      if {[llength $pins]} {
        lappend branches [list [mean_arrival $pins] $inst $pins]
      }
    }
  }
  set latest  [tcl::mathfunc::max {*}[lmap branch $branches {lindex $branch 0}]]
  set balance 0
  foreach branch $branches {
    lassign $branch mean inst pins
    incr balance [delay_to $inst $pins $latest [$inst getName]]
  }

  set hop_pin "[[[lindex $hop_pins $hop] getInst] getName]/ring_clk"
  set target  [expr {[get_property [get_pins $hop_pin] arrival_max_rise] + $hop_latency}]
  set count   [delay_to $tap $registers $target trunk_tap_$hop]
  lappend delay_report [format "cts: tap %d, %4d registers in %d branches, %2d + %2d delay buffers, mean %.1f ps against %.1f ps" \
    $hop [llength $registers] [llength $branches] $balance $count [mean_arrival $registers] $target]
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
