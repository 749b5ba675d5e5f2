# ----------------------------------------------------------------------------
# top_hop_window.tcl   The hops' register arrivals in the flat ring, at SS
# ----------------------------------------------------------------------------
# usage: FLAT_TOP_NETLIST=v FLAT_TOP_SPEF=spef FLAT_WORK=dir HOP_WINDOW=rpt \
#        sta -no_init -no_splash -exit flow/scripts/top_hop_window.tcl
#
# The clock trim (top_eco_trim.tcl) fits the top's ring registers into the
# window that the hops' own registers leave under the skew limit. The top's
# sessions see a hop as its timing view, whose latency range is measured
# from a clock port without a driving cell: in the finish round of the run
# record "leaf split" that put the hops' registers 5.1 ps (early) to 6.6 ps
# (late) before flat timing's. This step therefore reads the flat ring (both
# netlists and each level's extraction, scripts/flat_design.tcl) and writes
# each hop's earliest early and latest late register arrival, with the
# functional constraints' derates, for the trim to read.
set check hop_window
set ::env(FLAT_CORNER) SS
set ::env(FLAT_MODE)   func
source [file dirname [info script]]/../../scripts/flat_design.tcl

if {![info exists ::env(HOP_WINDOW)]} {
  result window.written 0 - - "HOP_WINDOW names no report"
  finish
}
check window.written {
  set earliest {}
  set latest   {}
  foreach item [register_arrivals ring_clk] {
    lassign $item pin partition late early
    if {$partition ni $hops} continue
    if {![dict exists $earliest $partition] || $early < [dict get $earliest $partition]} {
      dict set earliest $partition $early
    }
    if {![dict exists $latest $partition] || $late > [dict get $latest $partition]} {
      dict set latest $partition $late
    }
  }
  if {[llength [dict keys $earliest]] != [llength $hops]} {
    error "registers found in [llength [dict keys $earliest]] of [llength $hops] hops"
  }
  set report [open $::env(HOP_WINDOW) w]
  puts $report "# hop  earliest_early_ps  latest_late_ps   (flat ring at SS, func, derated; written by flow/scripts/top_hop_window.tcl)"
  foreach hop $hops {
    puts $report [format "%-6s %8.1f %8.1f" $hop [dict get $earliest $hop] [dict get $latest $hop]]
  }
  close $report
  list 1 [llength $hops] hops $::env(HOP_WINDOW)
}
finish
