# ----------------------------------------------------------------------------
# top_eco_vt.tcl   Setup repair by Vt swaps alone on the routed ECO database
# ----------------------------------------------------------------------------
# Reads the ECO stage's routed database (eco/final) with its extraction at SS
# and FF and finds the cells to swap to a faster Vt flavour of the same cell,
# which has the same footprint and pins. The margin covers the difference
# between this extraction's slack and sign-off's (-2.1 against -5.7 ps at SS
# in the run record "ECO stage"). The resizer destroys the wires of every net
# of a cell that it swaps while the global router's incremental state is
# open, and without that state it crashes, so this session only writes the
# swaps to eco_vt/swaps.txt; top_eco_vt_apply.tcl makes them on the routed
# database in a session of its own.
set level   nxr_ring
set corners {SS FF}
source [file dirname [info script]]/common_setup.tcl
source [file dirname [info script]]/top_setup.tcl

set source $build/eco/final
set out    $build/eco_vt
file mkdir $out
read_db $source.odb
prepare_design
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
foreach corner $corners {
  read_spef -corner $corner $source.spef
}
set ::clock_tree_built 1
read_sdc_checked $root/constraints/nxr_ring.func.sdc
report_timing $out/before_timing.rpt

set block [ord::get_db_block]
set placed {}
foreach inst [$block getInsts] {
  dict set placed [$inst getName] [list [[$inst getMaster] getName] [[$inst getMaster] getWidth] {*}[$inst getLocation]]
  if {[string match trunk_* [$inst getName]]} {
    set_dont_touch [get_cells [$inst getName]]
  }
}

# The resizer counts a hold buffer (HB*) and a plain buffer of the same width
# as Vt flavours of one another, but their pins differ, and a routed wire
# need not meet the other cell's pin. Hold buffers are therefore left alone,
# and every swap below must keep the cell and change only its flavour.
set_dont_touch [get_cells -filter "ref_name =~ HB*"]
proc cell_family {master} {
  regsub {_ASAP7_75t_(L|R|SL)$} $master {} family
  return $family
}

# As in the ECO stage, the paths from scan enable and test mode are cut while
# timing is repaired. The resizer's database callbacks need the global
# router's incremental state, which its guides in the database give.
set_false_path -from [get_ports {scan_en test_mode}]
global_route -start_incremental
repair_timing -setup -sequence vt_swap -setup_margin 8 -verbose
global_route -end_incremental
unset_path_exceptions -from [get_ports {scan_en test_mode}]
read_sdc_checked $root/constraints/nxr_ring.func.sdc

# Every cell must keep its place and its footprint's width, and no cell may
# be added or removed.
set swaps {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $placed $name]} {
    error "eco vt: new cell $name"
  }
  lassign [dict get $placed $name] master width x y
  if {[[$inst getMaster] getWidth] != $width || [list $x $y] ne [$inst getLocation]} {
    error "eco vt: $name changed its width or place"
  }
  if {[[$inst getMaster] getName] ne $master} {
    if {[cell_family [[$inst getMaster] getName]] ne [cell_family $master]} {
      error "eco vt: $name would change from $master to [[$inst getMaster] getName]"
    }
    lappend swaps [list $name $master [[$inst getMaster] getName]]
  }
}
if {[llength [$block getInsts]] != [dict size $placed]} {
  error "eco vt: [expr {[dict size $placed] - [llength [$block getInsts]]}] cells removed"
}
puts "eco vt: [llength $swaps] cells to swap to another Vt"
report_timing $out/swapped_timing.rpt

set file [open $out/swaps.txt w]
foreach swap $swaps {
  puts $file $swap
}
close $file
