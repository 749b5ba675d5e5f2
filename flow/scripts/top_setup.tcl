# ----------------------------------------------------------------------------
# top_setup.tcl   Hop views and bump grid of the top
# ----------------------------------------------------------------------------

set hop_views [expr {[info exists ::env(NXR_HOP_VIEWS)] ? $::env(NXR_HOP_VIEWS) : "build/nxr_hop/views"}]
read_lef $hop_views/nxr_hop.lef
foreach corner $corners {
  set scope [expr {[llength $corners] > 1 ? [list -corner $corner] : {}}]
  read_liberty {*}$scope $hop_views/nxr_hop_[dict get {SS slow TT typical FF fast} $corner].lib
}

# ----------------------------------------------------------------------------
# Bumps
# ----------------------------------------------------------------------------
# Bump centres on a 50 um grid centred on the die, VDD and VSS alternating in
# both directions, as a list of {net x y}. The grid covers the whole outline:
# it has as many columns and rows as leave no edge more than half a pitch
# from the nearest bump. Rounded down, as in the third top route, the grid
# had 14 x 3 bumps and left 49 um without a bump along the south and north
# edges, where the trunk and its worst drop lie.
proc bump_sites {} {
  set die     [[ord::get_db_block] getDieArea]
  set width   [ord::dbu_to_microns [$die dx]]
  set height  [ord::dbu_to_microns [$die dy]]
  set pitch   50.0
  set columns [expr {int(ceil($width / $pitch - 1e-6))}]
  set rows    [expr {int(ceil($height / $pitch - 1e-6))}]
  set first_x [expr {($width - $pitch * ($columns - 1)) / 2}]
  set first_y [expr {($height - $pitch * ($rows - 1)) / 2}]
  set sites {}
  for {set row 0} {$row < $rows} {incr row} {
    for {set column 0} {$column < $columns} {incr column} {
      set net [expr {($row + $column) % 2 ? "VSS" : "VDD"}]
      lappend sites [list $net [expr {$first_x + $column * $pitch}] [expr {$first_y + $row * $pitch}]]
    }
  }
  return $sites
}

# ----------------------------------------------------------------------------
# Hop latency
# ----------------------------------------------------------------------------
# The middle of the routed hop's late register arrivals at SS, as the hop's
# slow view session reports them, scaled by the late derate of the top's
# functional constraints. The views carry no derate, while the flat skew
# check derates the hop's own cells and wires too. The tree stage and the
# clock round of the run record "trunk on M6" took the middle of
# report_clock_latency's range, whose first figure is an early one, without
# the scale: the top's ring registers were balanced early, and the earliest
# early arrival of the whole ring was a west turnaround register (419.9 ps,
# the hops' earliest 429.2 ps). Returns the hop's first and last late
# arrival and the target.
proc hop_target_latency {} {
  global hop_views root
  set clock_report [open $hop_views/nxr_hop_slow_clock.rpt]
  set text [read $clock_report]
  close $clock_report
  if {![regexp -line {^late_clock_arrival\s+([0-9.]+)\s+([0-9.]+)\s+ps\s*$} $text -> first last]} {
    error "no late_clock_arrival line in $hop_views/nxr_hop_slow_clock.rpt"
  }
  set sdc [open $root/constraints/nxr_ring.func.sdc]
  set text [read $sdc]
  close $sdc
  if {![regexp -line {^set_timing_derate\s+-late\s+-cell_delay\s+([0-9.]+)\s*$} $text -> cell_derate] ||
      ![regexp -line {^set_timing_derate\s+-late\s+-net_delay\s+([0-9.]+)\s*$} $text -> net_derate]} {
    error "no late cell and net derate in constraints/nxr_ring.func.sdc"
  }
  if {$cell_derate != $net_derate} {
    error "the late cell derate ($cell_derate) and net derate ($net_derate) differ, so the hop's latency has no single scale"
  }
  return [list $first $last [expr {$cell_derate * ($first + $last) / 2.0}]]
}
