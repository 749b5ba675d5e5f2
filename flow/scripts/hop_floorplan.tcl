# ----------------------------------------------------------------------------
# hop_floorplan.tcl   Die, SRAMs, taps and pins of the hop
# ----------------------------------------------------------------------------

set level nxr_hop
source [file dirname [info script]]/common_setup.tcl

read_verilog $build/synth.v
link_design nxr_hop
prepare_design
read_sdc_checked $root/constraints/nxr_hop.func.sdc

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Die and core
# ----------------------------------------------------------------------------
# The core takes the SRAMs and the synthesized cells with 32% of growth for
# scan, repair, the tree and hold padding, at 46% utilization. The routed hop
# of the run record "hop rebuild" grew its cells by 28% (3,423 to 4,386 um2)
# and missed 46% at 48.9% with the 20% allowed then.
set cell_area  0.0
set sram_area  0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area   [expr {double([$master getWidth]) * [$master getHeight] / $units / $units}]
  if {[$master isBlock]} {
    set sram_area [expr {$sram_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core_area [expr {($cell_area * 1.32 + $sram_area) / 0.46}]

# Width to height 1:2.5. The width snaps to 0.432 um, a whole number of sites
# and of M3 and M5 tracks, and the height to 2.16 um, whole rows and M4 tracks.
set width_step  0.432
set height_step 2.16
set core_width  [expr {$width_step * round(sqrt($core_area / 2.5) / $width_step)}]
set core_height [expr {$height_step * round($core_area / $core_width / $height_step)}]

# The margin keeps pins clear of the rows and keeps the rows and the SRAM pins
# on the M4 tracks.
set margin      2.16
set die_width   [expr {$core_width + 2 * $margin}]
set die_height  [expr {$core_height + 2 * $margin}]
set core_right  [expr {$margin + $core_width}]
set core_top    [expr {$margin + $core_height}]

initialize_floorplan -site asap7sc7p5t \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin $core_right $core_top]
source $platform/openRoad/make_tracks.tcl

# ----------------------------------------------------------------------------
# SRAMs
# ----------------------------------------------------------------------------
# Both SRAMs sit in the south corners with their pin edge, the macro's left
# edge, facing the centre, so the west one is mirrored.
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x64"} {
    lappend srams $inst
  }
}
set east_sram [lsearch -all -inline -glob [lmap inst $srams {$inst getName}] *sram_east*]
set west_sram [lsearch -all -inline -glob [lmap inst $srams {$inst getName}] *sram_west*]
if {[llength $srams] != 2 || [llength $east_sram] != 1 || [llength $west_sram] != 1} {
  error "expected one east and one west schedule SRAM, found [lmap inst $srams {$inst getName}]"
}
set east_sram [lindex $east_sram 0]
set west_sram [lindex $west_sram 0]

set sram        [[$block findInst $east_sram] getMaster]
set sram_width  [ord::dbu_to_microns [$sram getWidth]]
set sram_height [ord::dbu_to_microns [$sram getHeight]]
set site_width  [ord::dbu_to_microns [[[lindex [$block getRows] 0] getSite] getWidth]]
set east_x      [expr {$margin + $site_width * floor(($core_width - $sram_width) / $site_width + 1e-6)}]

place_macro -macro_name $west_sram -location [list $margin $margin] -orientation MY -exact
place_macro -macro_name $east_sram -location [list $east_x $margin] -orientation R0 -exact

# ----------------------------------------------------------------------------
# Rows, endcaps and taps
# ----------------------------------------------------------------------------
# The halo leaves room for the router at the SRAM pins and above the SRAMs.
# Endcaps tap the short rows beside the SRAMs at both ends.
set halo_x 3.0
set halo_y 1.35
tapcell \
  -tapcell_master TAPCELL_ASAP7_75t_R \
  -endcap_master  TAPCELL_ASAP7_75t_R \
  -distance       25 \
  -halo_width_x   $halo_x \
  -halo_width_y   $halo_y

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------
# Bus bits of the ports that match pattern, lowest index first.
proc bus_bits {block pattern} {
  set bits {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[regexp "^${pattern}\\\[(\\d+)\\\]\$" $name -> index]} {
      lappend bits [list $index $name]
    } elseif {$name eq $pattern} {
      lappend bits [list 0 $name]
    }
  }
  if {![llength $bits]} {
    error "no port matches $pattern"
  }
  return [lmap bit [lsort -integer -index 0 $bits] {lindex $bit 1}]
}

# Places the pins in order, evenly from low to high along one edge, with the
# layers taken in turn and each pin on a track of its layer.
proc place_edge {edge pins layers low high} {
  set block [ord::get_db_block]
  set tech  [[ord::get_db] getTech]
  set die   [$block getDieArea]
  set step  [expr {($high - $low) / [llength $pins]}]
  set index 0
  foreach pin $pins {
    set layer [$tech findLayer [lindex $layers [expr {$index % [llength $layers]}]]]
    set grid  [$block findTrackGrid $layer]
    if {$edge in {west east}} {
      lassign [$grid getGridPatternY 0] origin count pitch
    } else {
      lassign [$grid getGridPatternX 0] origin count pitch
    }
    set along [ord::microns_to_dbu [expr {$low + ($index + 0.5) * $step}]]
    set along [ord::dbu_to_microns [expr {$origin + $pitch * round(double($along - $origin) / $pitch)}]]
    set width [ord::dbu_to_microns [$layer getWidth]]
    set depth 0.2
    switch $edge {
      west  { set location [list [expr {$depth / 2}] $along] }
      east  { set location [list [expr {[ord::dbu_to_microns [$die xMax]] - $depth / 2}] $along] }
      north { set location [list $along [expr {[ord::dbu_to_microns [$die yMax]] - $depth / 2}]] }
      south { set location [list $along [expr {$depth / 2}]] }
    }
    set size [expr {$edge in {west east} ? [list $depth $width] : [list $width $depth]}]
    place_pin -pin_name $pin -layer [$layer getName] -location $location -pin_size $size -placed_status
    incr index
  }
}

set lanes [llength [bus_bits $block east_in_valid]]

# Ring pins run in bit slices, with the valid slice in the middle. Slice b
# holds bit b of every lane of both directions, and a pin pair that meets
# across the channel (east_out and east_in, west_out and west_in) shares its
# height, so the west edge of one hop faces the east edge of the next.
set east_in   [bus_bits $block east_in_data]
set east_out  [bus_bits $block east_out_data]
set west_in   [bus_bits $block west_in_data]
set west_out  [bus_bits $block west_out_data]
set east_in_valid  [bus_bits $block east_in_valid]
set east_out_valid [bus_bits $block east_out_valid]
set west_in_valid  [bus_bits $block west_in_valid]
set west_out_valid [bus_bits $block west_out_valid]

set west_edge {}
set east_edge {}
for {set slice 0} {$slice <= 64} {incr slice} {
  for {set lane 0} {$lane < $lanes} {incr lane} {
    if {$slice == 32} {
      lappend west_edge [lindex $east_in_valid $lane] [lindex $west_out_valid $lane]
      lappend east_edge [lindex $east_out_valid $lane] [lindex $west_in_valid $lane]
    } else {
      set bit [expr {64 * $lane + ($slice < 32 ? $slice : $slice - 1)}]
      lappend west_edge [lindex $east_in $bit] [lindex $west_out $bit]
      lappend east_edge [lindex $east_out $bit] [lindex $west_in $bit]
    }
  }
}
set ring_low  [expr {$margin + $sram_height + $halo_y + 1.0}]
set ring_high [expr {$die_height - $margin - 1.0}]
place_edge west $west_edge {M4 M6} $ring_low $ring_high
place_edge east $east_edge {M4 M6} $ring_low $ring_high

# Cluster pins go lane by lane across the north edge, with each inject bit
# beside the drop bit of the same lane and position.
set inject       [bus_bits $block inject_data]
set drop         [bus_bits $block drop_data]
set inject_valid [bus_bits $block inject_valid]
set drop_valid   [bus_bits $block drop_valid]
set north_edge {}
for {set lane 0} {$lane < $lanes} {incr lane} {
  for {set bit 0} {$bit < 64} {incr bit} {
    if {$bit == 32} {
      lappend north_edge [lindex $inject_valid $lane] [lindex $drop_valid $lane]
    }
    lappend north_edge [lindex $inject [expr {64 * $lane + $bit}]] [lindex $drop [expr {64 * $lane + $bit}]]
  }
}
place_edge north $north_edge {M5 M3} [expr {$margin + 0.5}] [expr {$core_right - 0.5}]

# Control, memory access, reset and scan pins lie between the SRAMs, with
# the ring clock in the middle. The chains run in columns from west to east,
# so the scan pins of chains 0 to 3 take the west end and 4 to 7 the east end.
set scan_in  [bus_bits $block scan_in]
set scan_out [bus_bits $block scan_out]
set write    [bus_bits $block mem_wdata]
set read     [bus_bits $block mem_rdata]

set south_west {}
foreach chain {0 1 2 3} {
  lappend south_west [lindex $scan_in $chain] [lindex $scan_out $chain]
}
lappend south_west scan_en ring_rst_n slot_start slot_run {*}[bus_bits $block step_last]
lappend south_west mem_select mem_dir mem_write mem_read bist_mode bist_clear {*}[bus_bits $block mem_addr]
foreach bit [lrange $write 0 31] other [lrange $read 0 31] {
  lappend south_west $bit $other
}
set south_east {}
foreach bit [lrange $write 32 63] other [lrange $read 32 63] {
  lappend south_east $bit $other
}
lappend south_east {*}[bus_bits $block bist_fail]
foreach chain {4 5 6 7} {
  lappend south_east [lindex $scan_in $chain] [lindex $scan_out $chain]
}

set south_low    [expr {$margin + $sram_width + $halo_x + 0.5}]
set south_high   [expr {$east_x - $halo_x - 0.5}]
set south_middle [expr {($south_low + $south_high) / 2}]
place_edge south $south_west {M5 M3} $south_low [expr {$south_middle - 0.25}]
place_edge south ring_clk    {M5}    [expr {$south_middle - 0.25}] [expr {$south_middle + 0.25}]
place_edge south $south_east {M5 M3} [expr {$south_middle + 0.25}] $south_high

# ----------------------------------------------------------------------------
# Checks and report
# ----------------------------------------------------------------------------
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    error "pin [$bterm getName] is not placed"
  }
}
check_macros
check_constraints

report_stage $build/floorplan.rpt
set report [open $build/floorplan.rpt a]
puts $report [format "%-22s %.1f um2" synthesized_cell_area $cell_area]
puts $report [format "%-22s %d" lanes $lanes]
foreach {edge pins} [list west $west_edge east $east_edge north $north_edge south [concat $south_west ring_clk $south_east]] {
  puts $report [format "%-22s %d" pins_$edge [llength $pins]]
}
close $report
report_timing $build/floorplan_timing.rpt

write_db $build/floorplan.odb
