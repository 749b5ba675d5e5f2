# ----------------------------------------------------------------------------
# top_eco_vt_apply.tcl   Vt swaps of eco_vt/swaps.txt on the routed database
# ----------------------------------------------------------------------------
# Reads the ECO stage's routed database and swaps each listed cell from its
# master to the faster flavour that top_eco_vt.tcl chose. No router or
# resizer runs in this session, so every wire stays; the stage fails if a
# listed cell has another master than the list says, if a flavour has
# another width, or if any net that joins two pins or more has no wire. The
# ECO stage's extraction holds and is copied. Writes eco_vt/final.*.
set level   nxr_ring
set corners {SS FF}
source [file dirname [info script]]/common_setup.tcl
source [file dirname [info script]]/top_setup.tcl

set source $build/eco/final
set out    $build/eco_vt
read_db $source.odb
set block [ord::get_db_block]
set db    [ord::get_db]

set file [open $out/swaps.txt]
set lines [split [string trim [read $file]] "\n"]
close $file
set swapped 0
foreach line $lines {
  lassign $line name from to
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "eco vt apply: no cell $name"
  }
  if {[[$inst getMaster] getName] ne $from} {
    error "eco vt apply: $name is [[$inst getMaster] getName], not $from"
  }
  if {[regsub {_ASAP7_75t_(L|R|SL)$} $from {}] ne [regsub {_ASAP7_75t_(L|R|SL)$} $to {}]} {
    error "eco vt apply: $name from $from to $to is not a change of flavour"
  }
  set master [$db findMaster $to]
  if {$master eq "NULL" || [$master getWidth] != [[$inst getMaster] getWidth]} {
    error "eco vt apply: $to is missing or of another width than $from"
  }
  $inst swapMaster $master
  incr swapped
}

set unwired {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {SIGNAL CLOCK}} continue
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
  if {[$net getWire] eq "NULL"} {
    lappend unwired [$net getName]
  }
}
if {[llength $unwired]} {
  error "eco vt apply: [llength $unwired] nets have no wire: [lrange $unwired 0 9]"
}
puts "eco vt apply: $swapped cells swapped, every net keeps its wire"

write_db      $out/final.odb
write_def     $out/final.def
write_verilog $out/final.v
file copy -force $source.spef $out/final.spef

# Timing of the swapped database on the copied extraction
prepare_design
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
foreach corner $corners {
  read_spef -corner $corner $out/final.spef
}
set ::clock_tree_built 1
read_sdc_checked $root/constraints/nxr_ring.func.sdc
check_constraints
set report [open $out/route.rpt w]
puts $report [format "%-22s %d" eco_vt_swaps $swapped]
close $report
report_timing $out/route_timing.rpt
report_clock_tree $out/route_clock.rpt
