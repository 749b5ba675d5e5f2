# ----------------------------------------------------------------------------
# top_flat_slacks.tcl   Flat slack through the top's hold buffers, one corner
# ----------------------------------------------------------------------------
# usage: FLAT_CORNER=SS|FF FLAT_TOP_NETLIST=v FLAT_TOP_SPEF=spef FLAT_WORK=dir \
#        FLAT_SLACKS=rpt sta -no_init -no_splash -exit flow/scripts/top_flat_slacks.tcl
#
# The top's sessions see a hop as its timing view, which carries no OCV on
# the hop's own paths: on the cluster inject inputs, whose hold buffers the
# top and the hop both add, flat timing read setup 29.8 ps below the top's
# own in the run record "leaf split" (-19.0 ps against +10.8). The trim
# (top_eco_trim_setup.tcl) therefore reads, for every hold buffer of the top
# (an HB cell outside the hops), the worst slack through its output in the
# flat ring (both netlists and each level's extraction,
# scripts/flat_design.tcl): setup at SS, hold at FF, functional mode.
set check flat_slacks
set ::env(FLAT_MODE) func
source [file dirname [info script]]/../../scripts/flat_design.tcl

if {![info exists ::env(FLAT_SLACKS)]} {
  result slacks.written 0 - - "FLAT_SLACKS names no report"
  finish
}
set side [dict get {SS max FF min} $corner]
check slacks.written {
  set lines {}
  foreach cell [get_cells -quiet hold*] {
    if {![string match HB* [get_property $cell ref_name]]} continue
    set pin   [get_pins -of_objects $cell -filter "direction == output"]
    set slack [get_property $pin slack_$side]
    if {![string is double -strict $slack]} {
      error "[get_full_name $pin] has no $side slack"
    }
    # Pin properties are in the design's time unit, ps for ASAP7
    lappend lines [format "%-24s %s %10.1f" [get_full_name $cell] [get_property $cell ref_name] $slack]
  }
  if {![llength $lines]} {
    error "no hold buffer at the top"
  }
  set report [open $::env(FLAT_SLACKS) w]
  puts $report "# cell  master  worst_${side}_slack_ps   (flat ring at $corner, func; written by flow/scripts/top_flat_slacks.tcl)"
  foreach line $lines {
    puts $report $line
  }
  close $report
  list 1 [llength $lines] cells $::env(FLAT_SLACKS)
}
finish
