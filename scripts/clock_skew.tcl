# ----------------------------------------------------------------------------
# clock_skew.tcl   Ring clock skew across hops and top regions
# ----------------------------------------------------------------------------
# usage: [ESTIMATE=1] [FLAT_TOP_NETLIST=v] [FLAT_TOP_SPEF=spef] \
#        [FLAT_HOP_NETLIST=v] [FLAT_HOP_VIEWS=dir] [FLAT_SDC=sdc] \
#        sta -no_init -no_splash -exit scripts/clock_skew.tcl

set check clock_skew
if {![info exists ::env(FLAT_CORNER)]} {
  set ::env(FLAT_CORNER) SS
}
source [file dirname [info script]]/flat_design.tcl

# Lintel-NXR specification, section 8.2 "Ring clock": at most 100 ps across
# partitions and turnarounds at SS with OCV, of which the trunk leaves take
# 15 ps and the spread inside a hop 25 ps.
set skew_limit   100.0
set trunk_limit   15.0
set spread_share  25.0

# The 5% OCV derate that sign-off applies, set here again so that the figure
# does not rest on the SDC's own derates
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05

# ----------------------------------------------------------------------------
# Skew over every ring register
# ----------------------------------------------------------------------------
# Skew is the latest late arrival less the earliest early one, so OCV on both
# branches is counted in.
check skew.registers {
  set arrivals [register_arrivals ring_clk]
  list 1 [llength $arrivals] pins "hops and every ring register of the top"
}

check skew.all {
  lassign [lindex [lsort -real -decreasing -index 2 $arrivals] 0] latest_pin - latest
  lassign [lindex [lsort -real -index 3 $arrivals] 0] earliest_pin - - earliest
  set skew [expr {$latest - $earliest}]
  list [expr {$skew <= $skew_limit}] "[format %.1f $skew] ps" "<= $skew_limit ps" \
    [format "late %.1f at %s, early %.1f at %s" $latest $latest_pin $earliest $earliest_pin]
}

# Skew over the hops' registers alone, which judges a hop tree apart from the
# top's own trees (FLAT_HOP_NETLIST and FLAT_HOP_VIEWS name the hop). A note,
# not a check: the limit holds over every ring register.
if {[info exists arrivals]} {
  set hop_latest  ""
  set hop_earliest ""
  foreach arrival $arrivals {
    lassign $arrival pin partition late early
    if {$partition ni $hops} continue
    if {$hop_latest eq "" || $late > [lindex $hop_latest 1]} {
      set hop_latest [list $pin $late]
    }
    if {$hop_earliest eq "" || $early < [lindex $hop_earliest 1]} {
      set hop_earliest [list $pin $early]
    }
  }
  if {$hop_latest ne ""} {
    note skew.hops [format "%.1f ps (late %.1f at %s, early %.1f at %s)" \
      [expr {[lindex $hop_latest 1] - [lindex $hop_earliest 1]}] \
      [lindex $hop_latest 1] [lindex $hop_latest 0] [lindex $hop_earliest 1] [lindex $hop_earliest 0]]
  }
}

# ----------------------------------------------------------------------------
# Spread inside each partition
# ----------------------------------------------------------------------------
# Late arrivals only, so that the figure compares with the 25 ps share inside
# a hop, which holds no OCV
if {[info exists arrivals]} {
  set late_first {}
  set late_last {}
  foreach arrival $arrivals {
    lassign $arrival pin partition late
    if {![dict exists $late_last $partition] || $late > [dict get $late_last $partition]} {
      dict set late_last $partition $late
    }
    if {![dict exists $late_first $partition] || $late < [dict get $late_first $partition]} {
      dict set late_first $partition $late
    }
  }
  foreach partition [lsort -dictionary [dict keys $late_last]] {
    set first [dict get $late_first $partition]
    set last  [dict get $late_last $partition]
    note spread.$partition [format "%.1f ps (late %.1f to %.1f), share %.0f ps in a hop" \
      [expr {$last - $first}] $first $last $spread_share]
  }
}

# ----------------------------------------------------------------------------
# Trunk leaves at the hop clock pins
# ----------------------------------------------------------------------------
# A hierarchical pin has no timing node, so each hop's clock pin is read at
# the cells that its own net reaches first inside the hop.
check skew.trunk_leaves {
  set leaves {}
  foreach hop $hops {
    set arrival ""
    foreach pin [get_pins -quiet -of_objects [get_nets $hop/ring_clk]] {
      if {[get_property $pin is_hierarchical] || [get_property $pin direction] ne "input"} continue
      set late [get_property $pin arrival_max_rise]
      if {![string is double -strict $late] || abs($late) > 1e9} {
        error "[get_full_name $pin] has no arrival of ring_clk"
      }
      if {$arrival eq "" || $late > $arrival} {
        set arrival $late
      }
    }
    if {$arrival eq ""} {
      error "no cell on the clock net of $hop"
    }
    note trunk.$hop [format "%.1f ps late" $arrival]
    lappend leaves $arrival
  }
  set spread [expr {[tcl::mathfunc::max {*}$leaves] - [tcl::mathfunc::min {*}$leaves]}]
  list [expr {$spread <= $trunk_limit}] "[format %.1f $spread] ps" "<= $trunk_limit ps" "late arrivals at [llength $leaves] hop clock pins"
}

finish
