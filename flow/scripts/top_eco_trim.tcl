# ----------------------------------------------------------------------------
# top_eco_trim.tcl   Clock flavour trim of the routed top against the hops
# ----------------------------------------------------------------------------
# The ring's skew is the latest late arrival at any ring register less the
# earliest early one, hops and top together (Lintel-NXR specification,
# section 8.2 "Ring clock": at most 100 ps at SS with OCV). The hops' own
# registers are fixed by the hop's tree and spread over 92.2 ps in the flat
# ring of the run record "leaf split", so the top's registers must fit in
# the little room that they leave. The ECO rounds balance the top's leaves
# on their mean against the hop's mean latency, in steps of a delay buffer;
# on that record's finish round the top's late arrivals spread from 541.7 to
# 587.3 ps, and tap 0, tap 1's branch below clkbuf_1_0__f and the west
# turnaround ended up to 15.7 ps past the hops' earliest early arrival plus
# the limit.
#
# This stage reads the last ECO round's routed database and extraction at SS,
# with the hops' register arrivals from the flat ring (top_hop_window.tcl),
# and moves the late or early registers into the window by the flavour
# (SLVT, LVT, RVT) of the clock cells above them: buffers, clock gates and
# the taps' own buffers and delay buffers, every cell whose subtree holds top
# registers and no hop clock pin. The trunk that carries the clock to the
# hops keeps its cells. A flavour has the same footprint and pins, so no wire
# changes. Where a register sits on the net of a cell that also drives
# leaves, too far from the registers below them for any flavour, it first
# moves to the nearest of those leaves (section "Registers on a branch's own
# net" below), and only the nets that it leaves and joins are routed again.
#
# The trim is greedy: for each of the ten registers furthest outside the
# window on either side, in turn, every other flavour of each cell above it
# is tried, and the one that most reduces the furthest excess (or, at equal
# excess, the sum of all excesses) is kept, if the worst setup and hold
# slack at SS stay at zero or more. It ends when no move improves. top_eco_trim_setup.tcl then sets the top's hold buffers
# against flat setup and moves the registers, and top_eco_route.tcl routes
# the nets of the moved registers and writes the stage's outputs.
#
# Inputs:  NXR_ECO_SOURCE.{odb,spef}   (the last ECO round's routed result)
#          NXR_HOP_WINDOW              (top_hop_window.tcl's report on it)
# Outputs: $build/eco/clocked.odb, $build/eco/moves.rpt, $build/eco/trim.rpt
set level   nxr_ring
set corners {SS}
source [file dirname [info script]]/common_setup.tcl
source [file dirname [info script]]/top_setup.tcl
source [file dirname [info script]]/top_clock_flavours.tcl

if {![info exists ::env(NXR_ECO_SOURCE)]} {
  error "trim: NXR_ECO_SOURCE names no routed database"
}
set source $::env(NXR_ECO_SOURCE)
set eco    $build/eco
file mkdir $eco

# The skew limit of the specification, and a margin on each side of the
# window for what the flat check may see beyond this session, such as a
# trunk net whose load changes with the flavour of a tap's feed buffer.
set skew_limit 100.0
set margin     [expr {[info exists ::env(NXR_TRIM_MARGIN)] ? $::env(NXR_TRIM_MARGIN) : 3.0}]
# The worst setup and hold slack at SS may fall, but not below this floor
# (or below their start, if that is lower), for a move to be kept.
set slack_floor 0.0

read_db $source.odb
prepare_design
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
read_spef $source.spef
set ::clock_tree_built 1
read_sdc_checked $root/constraints/nxr_ring.func.sdc
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# The window from the hops
# ----------------------------------------------------------------------------
# NXR_HOP_WINDOW names the report of top_hop_window.tcl on the source's
# netlist and extraction: each hop's earliest early and latest late register
# arrival in the flat ring at SS. This session sees a hop as its timing view,
# whose latency is measured from a port without a driving cell; the
# figures that it would give are printed beside the flat ones.
proc ps {seconds} {
  return [expr {$seconds * 1e12}]
}
if {![info exists ::env(NXR_HOP_WINDOW)]} {
  error "trim: NXR_HOP_WINDOW names no report of the hops' register arrivals"
}
set file [open $::env(NXR_HOP_WINDOW)]
set text [read $file]
close $file
set hop_early ""
set hop_late  ""
set found 0
foreach line [split $text \n] {
  if {[regexp {^\s*(#|$)} $line]} continue
  if {![regexp {^(u_hop[0-7])\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s*$} $line -> hop early late]} {
    error "trim: unparsed line in $::env(NXR_HOP_WINDOW): $line"
  }
  incr found
  set view_early [expr {[get_property [get_pins $hop/ring_clk] arrival_min_rise]}]
  puts [format "trim: %s, registers early from %.1f ps, late to %.1f ps (flat); clock pin early %.1f ps, late %.1f ps here" \
    $hop $early $late $view_early [get_property [get_pins $hop/ring_clk] arrival_max_rise]]
  if {$hop_early eq "" || $early < $hop_early} {
    set hop_early $early
  }
  if {$hop_late eq "" || $late > $hop_late} {
    set hop_late $late
  }
}
if {$found != 8} {
  error "trim: $found hops in $::env(NXR_HOP_WINDOW), not 8"
}
puts [format "trim: hops early from %.1f ps and late to %.1f ps, %.1f ps apart; the top's registers are kept within %.1f ps of skew with them (margin %.1f ps)" \
  $hop_early $hop_late [expr {$hop_late - $hop_early}] [expr {$skew_limit - $margin}] $margin]
if {$hop_late - $hop_early > $skew_limit - $margin} {
  error "trim: the hops' registers alone spread beyond the skew limit less the margin"
}

# ----------------------------------------------------------------------------
# The top's ring clock tree
# ----------------------------------------------------------------------------
# From the ring clock port down through buffers and clock gates: each cell's
# parent, the registers on its own output net, and whether a hop clock pin
# lies below it.
set port_net [[$block findBTerm ring_clk] getNet]
set parent   {}
set direct   {}
set children {}
set hop_below {}
set falling  {}
foreach pin [all_registers -fall_clock ring_clk -clock_pins] {
  dict set falling [get_full_name $pin] 1
}
set queue [list [list $port_net ""]]
while {[llength $queue]} {
  set queue [lassign $queue item]
  lassign $item net driver
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst   [$iterm getInst]
    set master [$inst getMaster]
    set name   [$master getName]
    if {[$master isBlock]} {
      if {$driver ne ""} {
        dict set hop_below $driver 1
      }
      continue
    }
    if {[string match BUF* $name] || ([string match ICG* $name] && [[$iterm getMTerm] getName] eq "CLK")} {
      dict set parent [$inst getName] $driver
      dict lappend children $driver [$inst getName]
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend queue [list [$output getNet] [$inst getName]]
        }
      }
    } elseif {[[$iterm getMTerm] getName] eq "CLK"} {
      dict lappend direct $driver "[$inst getName]/CLK"
    }
  }
}
# A hop pin below a cell marks its ancestors too
dict for {cell -} $hop_below {
  set up [dict get $parent $cell]
  while {$up ne ""} {
    dict set hop_below $up 1
    set up [dict get $parent $up]
  }
}
# Registers below each cell, and the cells above each register that may move
proc registers_below {cell} {
  global direct children
  set pins [expr {[dict exists $direct $cell] ? [dict get $direct $cell] : {}}]
  if {[dict exists $children $cell]} {
    foreach child [dict get $children $cell] {
      lappend pins {*}[registers_below $child]
    }
  }
  return $pins
}
set below     {}
set movable   {}
dict for {cell up} $parent {
  if {[dict exists $hop_below $cell]} continue
  if {![regexp {_ASAP7_75t_(L|R|SL)$} [[[$block findInst $cell] getMaster] getName]]} continue
  set pins [registers_below $cell]
  if {![llength $pins]} continue
  dict set below $cell $pins
  lappend movable $cell
}
set above {}
foreach cell $movable {
  foreach pin [dict get $below $cell] {
    dict lappend above $pin $cell
  }
}
set registers [dict keys $above]
puts "trim: [llength $registers] top ring registers below [llength $movable] cells that may change flavour"
if {![llength $registers]} {
  error "trim: no top ring register below the clock tree"
}

# ----------------------------------------------------------------------------
# Arrivals and excess
# ----------------------------------------------------------------------------
set period [expr {[ps [[sta::find_clock ring_clk] period]]}]
proc measure {pins} {
  global arrival falling period
  foreach pin $pins {
    set object [get_pins $pin]
    set edge [expr {[dict exists $falling [get_full_name $object]] ? "fall" : "rise"}]
    set shift [expr {$edge eq "fall" ? $period / 2.0 : 0.0}]
    set late  [get_property $object arrival_max_$edge]
    set early [get_property $object arrival_min_$edge]
    if {![string is double -strict $late] || ![string is double -strict $early] || abs($late) > 1e6 || abs($early) > 1e6} {
      error "trim: $pin has no arrival of ring_clk"
    }
    dict set arrival $pin [list [expr {$late - $shift}] [expr {$early - $shift}]]
  }
}
# The skew is the latest late arrival less the earliest early one over hops
# and top together. The session keeps it within the limit less the margin,
# span below: every register, hop or top, must lie in a window from some low
# to low + span, early arrival from low on and late arrival up to low +
# span. The hops bound low to [hop late - span, hop early]; within that,
# low lies where the top's latest late and earliest early arrivals are
# equally far outside, and each top register's excess is how far it lies
# outside the window.
proc objective {} {
  global registers arrival hop_early hop_late skew_limit margin window_low window_high
  set span [expr {$skew_limit - $margin}]
  set late_max  -1e9
  set early_min  1e9
  foreach pin $registers {
    lassign [dict get $arrival $pin] late early
    if {$late > $late_max} {
      set late_max $late
    }
    if {$early < $early_min} {
      set early_min $early
    }
  }
  set low [expr {($late_max + $early_min - $span) / 2.0}]
  set low [expr {min($hop_early, max($hop_late - $span, $low))}]
  set window_low  $low
  set window_high [expr {$low + $span}]
  set worst 0.0
  set total 0.0
  foreach pin $registers {
    set excess [excess_of $pin]
    set total [expr {$total + $excess}]
    if {$excess > $worst} {
      set worst $excess
    }
  }
  return [list $worst $total]
}
proc excess_of {pin} {
  global arrival window_low window_high
  lassign [dict get $arrival $pin] late early
  return [expr {max(0.0, $late - $window_high, $window_low - $early)}]
}
# The top's late range, earliest early arrival and the ring's skew, over
# the registers that the trim judges
proc spread {} {
  global arrival registers
  set lates  {}
  set earlies {}
  foreach pin $registers {
    lassign [dict get $arrival $pin] late early
    lappend lates  $late
    lappend earlies $early
  }
  set late_max  [tcl::mathfunc::max {*}$lates]
  set early_min [tcl::mathfunc::min {*}$earlies]
  set skew [expr {max($late_max, $::hop_late) - min($early_min, $::hop_early)}]
  return [list [tcl::mathfunc::min {*}$lates] $late_max $early_min $skew]
}
proc slacks {} {
  return [list [ps [sta::worst_slack_cmd max]] [ps [sta::worst_slack_cmd min]]]
}

proc swap_flavour {cell flavour} {
  set inst [[ord::get_db_block] findInst $cell]
  set held [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  $inst swapMaster [[ord::get_db] findMaster [flavoured [[$inst getMaster] getName] $flavour]]
  $inst setDoNotTouch $held
}

measure $registers
lassign [objective] worst total
lassign [spread] late_first late_last early_first skew
lassign [slacks] setup_start hold_start
set start_line [format "before: top late %.1f to %.1f ps, early from %.1f ps; ring skew %.1f ps; furthest excess %.1f ps, sum %.1f ps; worst setup %.1f ps, hold %.1f ps at SS" \
  $late_first $late_last $early_first $skew $worst $total $setup_start $hold_start]
puts "trim: $start_line"
set setup_floor [expr {min($slack_floor, $setup_start)}]
set hold_floor  [expr {min($slack_floor, $hold_start)}]

# ----------------------------------------------------------------------------
# Registers on a branch's own net
# ----------------------------------------------------------------------------
# A register on the net of a cell that also drives leaves arrives a leaf's
# delay before the registers below those leaves, and OCV counts the whole
# common path twice: in the finish round of the run record "leaf split" the
# one register on clkbuf_1_0__f_trunk_tap_1_clk_regs had its early arrival
# 106.8 ps before the latest late one below that cell, so no flavour could
# bring the two within the limit. Where that spread exceeds the span, each
# such register moves to the net of the nearest leaf below the cell that
# drives registers itself, and both nets are routed again. The move is made
# after the flavour trim (by top_eco_trim_setup.tcl), which runs on the
# extraction and leaves these registers out: on its new net a register
# arrives with the leaf's own.
set span [expr {$skew_limit - $margin}]
set plan {}
foreach cell $movable {
  if {![dict exists $direct $cell] || ![dict exists $children $cell]} continue
  set own [dict get $direct $cell]
  set early_min 1e9
  foreach pin $own {
    set early_min [expr {min($early_min, [lindex [dict get $arrival $pin] 1])}]
  }
  set late_max -1e9
  foreach pin [dict get $below $cell] {
    set late_max [expr {max($late_max, [lindex [dict get $arrival $pin] 0])}]
  }
  if {$late_max - $early_min <= $span} continue
  set leaves {}
  foreach child [dict get $children $cell] {
    if {[dict exists $direct $child] && [lsearch -exact $movable $child] >= 0} {
      lappend leaves $child
    }
  }
  if {![llength $leaves]} {
    error [format "trim: %s has registers of its own %.1f ps apart from those below it, and no leaf to move them to" \
      $cell [expr {$late_max - $early_min}]]
  }
  foreach pin $own {
    lassign [[$block findInst [file dirname $pin]] getLocation] x y
    set nearest ""
    foreach leaf $leaves {
      lassign [[$block findInst $leaf] getLocation] leaf_x leaf_y
      set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
      if {$nearest eq "" || $distance < [lindex $nearest 1]} {
        set nearest [list $leaf $distance]
      }
    }
    lappend plan [list $pin $cell {*}$nearest $early_min [expr {$late_max - $early_min}]]
  }
}
set planned [lmap item $plan {lindex $item 0}]
set kept_registers {}
foreach pin $registers {
  if {$pin ni $planned} {
    lappend kept_registers $pin
  }
}
set registers $kept_registers
puts "trim: [llength $plan] registers on a branch's own net to move to a leaf"

# ----------------------------------------------------------------------------
# Greedy trim
# ----------------------------------------------------------------------------
proc flavour_now {cell} {
  return [flavour_of [[ord::get_db_block] findInst $cell]]
}
set moves    {}
set refused  {}
set original {}
foreach cell $movable {
  dict set original $cell [flavour_now $cell]
}
set speed {SL 0 L 1 R 2}
for {set step 1} {$step <= 400} {incr step} {
  lassign [objective] worst total
  if {$worst <= 0.0} break
  set base_low  $window_low
  set base_high $window_high
  # Registers outside the window, furthest first
  set outside {}
  foreach pin $registers {
    set excess [excess_of $pin]
    if {$excess > 0.0} {
      lappend outside [list $pin $excess]
    }
  }
  # The furthest ten on each side of the window
  set late_side  {}
  set early_side {}
  foreach item [lsort -real -decreasing -index 1 $outside] {
    lassign [dict get $arrival [lindex $item 0]] late early
    if {$late - $base_high > $base_low - $early} {
      lappend late_side $item
    } else {
      lappend early_side $item
    }
  }
  set outside [lsort -real -decreasing -index 1 [concat [lrange $late_side 0 9] [lrange $early_side 0 9]]]
  set kept ""
  foreach item $outside {
    lassign $item pin excess
    lassign [dict get $arrival $pin] late early
    set faster [expr {$late - $base_high > $base_low - $early}]
    set best ""
    set best_score [list $worst $total]
    foreach cell [dict get $above $pin] {
      set now [flavour_now $cell]
      foreach flavour {SL L R} {
        if {$flavour eq $now} continue
        if {$faster != ([dict get $speed $flavour] < [dict get $speed $now])} continue
        if {[dict exists $refused "$cell $flavour"]} continue
        set pins  [dict get $below $cell]
        set saved {}
        foreach below_pin $pins {
          dict set saved $below_pin [dict get $arrival $below_pin]
        }
        swap_flavour $cell $flavour
        measure $pins
        set score [objective]
        swap_flavour $cell $now
        set arrival [dict merge $arrival $saved]
        lassign $score try_worst try_total
        lassign $best_score best_worst best_total
        if {$try_worst < $best_worst - 0.05 || ($try_worst <= $best_worst + 1e-6 && $try_total < $best_total - 0.1)} {
          set best [list $cell $flavour]
          set best_score $score
        }
      }
    }
    if {$best eq ""} continue
    lassign $best cell flavour
    set now [flavour_now $cell]
    swap_flavour $cell $flavour
    lassign [slacks] setup hold
    if {$setup < $setup_floor || $hold < $hold_floor} {
      swap_flavour $cell $now
      dict set refused "$cell $flavour" 1
      puts [format "trim: %s to %s refused, worst setup %.1f ps, hold %.1f ps at SS" $cell $flavour $setup $hold]
      continue
    }
    measure [dict get $below $cell]
    lassign [objective] after_worst after_total
    set line [format "%s %s to %s for %s (%d registers below): furthest excess %.1f to %.1f ps, sum %.1f to %.1f ps; setup %.1f ps, hold %.1f ps" \
      $cell $now $flavour $pin [llength [dict get $below $cell]] $worst $after_worst $total $after_total $setup $hold]
    puts "trim: $line"
    lappend moves $line
    set kept $cell
    break
  }
  if {$kept eq ""} break
}

# ----------------------------------------------------------------------------
# Result
# ----------------------------------------------------------------------------
measure $registers
lassign [objective] worst total
lassign [spread] late_first late_last early_first skew
lassign [slacks] setup hold
set end_line [format "after:  top late %.1f to %.1f ps, early from %.1f ps; ring skew %.1f ps; furthest excess %.1f ps, sum %.1f ps; worst setup %.1f ps, hold %.1f ps at SS; the %d registers to move to a leaf left out" \
  $late_first $late_last $early_first $skew $worst $total $setup $hold [llength $plan]]
puts "trim: $end_line"
set changed {}
foreach cell $movable {
  set now [flavour_now $cell]
  if {$now ne [dict get $original $cell]} {
    dict lappend changed "[dict get $original $cell]->$now" $cell
  }
}

# The registers left outside the window, furthest first, with the cells
# above them
set left {}
foreach pin $registers {
  set excess [excess_of $pin]
  if {$excess > 0.0} {
    lappend left [list $pin $excess]
  }
}
set left_lines {}
foreach item [lrange [lsort -real -decreasing -index 1 $left] 0 19] {
  lassign $item pin excess
  lassign [dict get $arrival $pin] late early
  set cells [lmap cell [dict get $above $pin] {format "%s:%s" $cell [flavour_now $cell]}]
  lappend left_lines [format "  %s excess %.1f ps (late %.1f, early %.1f ps) below %s" $pin $excess $late $early [join $cells " "]]
}

set report [open $eco/trim.rpt w]
puts $report [format "%-22s %s" source $source]
puts $report [format "%-22s %.1f ps early, %.1f ps late" hop_registers $hop_early $hop_late]
puts $report [format "%-22s early >= %.1f ps, late <= %.1f ps (skew limit %.1f ps less margin %.1f ps)" window $window_low $window_high $skew_limit $margin]
puts $report [format "%-22s %d registers, %d cells" tree [llength $registers] [llength $movable]]
puts $report $start_line
puts $report $end_line
puts $report [format "%-22s %.1f ps" trim_skew $skew]
puts $report [format "%-22s %.1f ps" trim_excess $worst]
puts $report [format "%-22s %d" trim_moves [llength $moves]]

dict for {kind cells} $changed {
  puts $report [format "%-22s %d: %s" "flavour $kind" [llength $cells] [join $cells " "]]
}
puts $report "left outside the window ([llength $left] registers; window early >= [format %.1f $window_low] ps, late <= [format %.1f $window_high] ps), the furthest 20:"
foreach line $left_lines {
  puts $report $line
}
puts $report "moves:"
foreach line $moves {
  puts $report "  $line"
}
close $report

# The moves of the registers on a branch's own net, for
# top_eco_trim_setup.tcl, which makes them after its own changes: a net
# whose pins change loses its extraction.
set units [$block getDbUnitsPerMicron]
set file   [open $eco/moves.rpt w]
set report [open $eco/trim.rpt a]
puts $file "# pin  cell  leaf   (registers to move to a leaf; written by flow/scripts/top_eco_trim.tcl)"
puts $report [format "%-22s %d" trim_registers_to_move [llength $plan]]
foreach item $plan {
  lassign $item pin cell leaf distance early_min spread
  puts $file "$pin $cell $leaf"
  puts $report [format "  %s to move from %s to %s (%.1f um away): its early arrival lay %.1f ps before the latest late one below %s" \
    $pin $cell $leaf [expr {$distance / double($units)}] $spread $cell]
}
close $file
close $report
write_db $eco/clocked.odb
if {$worst > 0.0} {
  puts [format "trim: %.1f ps of excess is left; the flat skew check judges it" $worst]
}
