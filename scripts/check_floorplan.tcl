# ----------------------------------------------------------------------------
# check_floorplan.tcl   Floorplan, layer and scan targets of a placed level
# ----------------------------------------------------------------------------
# usage: NXR_DB=<odb> NXR_LEVEL=<nxr_hop|nxr_ring> [NXR_LIMITS=<toml>] \
#        openroad -exit -no_init scripts/check_floorplan.tcl

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------
# Lintel-NXR specification, section 9.1 "Hop core". The core is sized for 46%
# after a growth of 1.32 from scan, hold padding, the clock tree and repair, so
# a placed hop must not exceed 46% and must not lie below 46% / 1.32, which is
# the figure that the whole growth allowance would bring to 46%.
set utilization_target 46.0
set utilization_growth 1.32

# Lintel-NXR specification, section 8.1 "Outline and partitions". "About 1:2.5"
# is taken as within 10% of 0.4 (width over height), "about 4:1" as 3.5 to 4.5.
set hop_aspect    {0.36 0.44}
set outline_ratio {3.5 4.5}
set band_limit    12.0

# Lintel-NXR specification, section 9.4 "Top": hop origins on the grid that
# continues the hop tracks
set hop_grid_x 0.432
set hop_grid_y 2.16

# Lintel-NXR specification, section 7 "Clocks, modes and scan", and the
# Lintel-NXR interface, section 2.1 "Ports": chains and their clocks.
set chain_clocks(nxr_hop)  {ring_clk ring_clk ring_clk ring_clk ring_clk ring_clk ring_clk ring_clk}
set chain_clocks(nxr_ring) {ring_clk ring_clk ring_clk ring_clk ring_clk ring_clk ring_clk ring_clk
                            ring_clk ring_clk fab_clk tap_tck}
set hop_chains 8

# Grid rounding allowed where a macro meets a core corner
set corner_slack 1.0

# ASAP7 cell names by role
set scan_flop_pattern    {^SDF}
set plain_flop_pattern   {^(DFF|ASYNC_DFF)}
set async_flop_pattern   {^DFFASRHQN}
set latch_pattern        {^(DHL|DLL)}
set buffer_pattern       {^(BUF|HB)}
set inverter_pattern     {^(INV|CKINV)}
set clock_gate_pattern   {^ICG}
set filler_pattern       {^(FILLER|DECAP)}

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------
set passed 0
set failed 0

proc result {name good figure {reason ""}} {
  if {$good} {
    puts "PASS $name $figure"
    incr ::passed
  } else {
    puts [string trimright "FAIL $name $figure $reason"]
    incr ::failed
  }
}

# Runs one check, whose body returns {good figure reason}. An error in the
# body is a failure of that check.
proc check {name body} {
  if {[catch {uplevel 1 $body} outcome]} {
    result $name 0 - "cannot run: [lindex [split $outcome \n] 0]"
    return
  }
  lassign $outcome good figure reason
  result $name $good $figure $reason
}

proc finish {} {
  puts "$::passed passed, $::failed failed"
  exit [expr {$::failed > 0}]
}

# ----------------------------------------------------------------------------
# Database, level and limits
# ----------------------------------------------------------------------------
set root [file normalize [file dirname [info script]]/..]

set level [expr {[info exists ::env(NXR_LEVEL)] ? $::env(NXR_LEVEL) : ""}]
if {$level ni {nxr_hop nxr_ring}} {
  result level 0 - "NXR_LEVEL must be nxr_hop or nxr_ring, not '$level'"
  finish
}

set database [expr {[info exists ::env(NXR_DB)] ? $::env(NXR_DB) : ""}]
if {$database eq "" || ![file readable $database]} {
  result database 0 - "cannot read '$database' (NXR_DB)"
  finish
}
if {[catch {read_db $database} message]} {
  result database 0 - "read_db failed: $message"
  finish
}
set block [ord::get_db_block]
set tech  [ord::get_db_tech]
if {$block eq "NULL" || [$block getName] ne $level} {
  result database 0 - "holds [expr {$block eq "NULL" ? "no block" : [$block getName]}], not $level"
  finish
}

# Only the [routing] table of the limits file is read.
set limits_file [expr {[info exists ::env(NXR_LIMITS)] ? $::env(NXR_LIMITS) : "$root/signoff/$level.limits.toml"}]
set routing {}
if {[catch {
  set stream [open $limits_file]
  set table ""
  foreach line [split [read $stream] \n] {
    set line [string trim [regsub {#.*$} $line ""]]
    if {[regexp {^\[([^\]]+)\]$} $line -> table]} continue
    if {$table eq "routing" && [regexp {^(\w+)\s*=\s*"([^"]*)"$} $line -> key value]} {
      dict set routing $key $value
    }
  }
  close $stream
} message]} {
  result limits 0 - "cannot read $limits_file: $message"
  finish
}
foreach key {top_layer top_supply_layer} {
  if {![dict exists $routing $key] || [$tech findLayer [dict get $routing $key]] eq "NULL"} {
    result limits 0 - "$limits_file has no usable routing.$key"
    finish
  }
}
set top_layer        [dict get $routing top_layer]
set top_supply_layer [dict get $routing top_supply_layer]
set top_level        [[$tech findLayer $top_layer] getRoutingLevel]
set supply_level     [[$tech findLayer $top_supply_layer] getRoutingLevel]

# ----------------------------------------------------------------------------
# Geometry helpers
# ----------------------------------------------------------------------------
set units [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set core  [$block getCoreArea]

proc um {value} {
  return [expr {double($value) / $::units}]
}

proc box_list {box} {
  return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# Edge of the die that a port's pins touch: west, east, south, north, inside
# or unplaced.
proc pin_edge {bterm} {
  set boxes {}
  foreach bpin [$bterm getBPins] {
    if {[$bpin getPlacementStatus] eq "NONE"} continue
    lappend boxes {*}[$bpin getBoxes]
  }
  if {![llength $boxes]} {
    return unplaced
  }
  set box [lindex $boxes 0]
  set die $::die
  if {[$box xMin] <= [$die xMin]} { return west }
  if {[$box xMax] >= [$die xMax]} { return east }
  if {[$box yMin] <= [$die yMin]} { return south }
  if {[$box yMax] >= [$die yMax]} { return north }
  return inside
}

# Centre and layer of a port's first pin shape
proc pin_shape {bterm} {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] \
                   [[$box getTechLayer] getName]]
    }
  }
  error "port [$bterm getName] has no pin shape"
}

proc signal_ports {} {
  set ports {}
  foreach bterm [$::block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND}} {
      lappend ports $bterm
    }
  }
  return $ports
}

# Ports of a bus, by bit index
proc bus_ports {name} {
  set bits {}
  foreach bterm [$::block getBTerms] {
    if {[regexp "^${name}\\\[(\\d+)\\\]\$" [$bterm getName] -> bit]} {
      dict set bits $bit $bterm
    }
  }
  return $bits
}

proc master_name {inst} {
  return [[$inst getMaster] getName]
}

# ----------------------------------------------------------------------------
# Checks of both levels: routing layers
# ----------------------------------------------------------------------------
check signal_layers {
  set highest 0
  set worst ""
  foreach bterm [signal_ports] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        set layer_level [[$box getTechLayer] getRoutingLevel]
        if {$layer_level > $highest} {
          set highest $layer_level
          set worst "port [$bterm getName]"
        }
      }
    }
  }
  set decoder [odb::dbWireDecoder]
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    $decoder begin $wire
    while {[$decoder next] != $odb::dbWireDecoder_END_DECODE} {
      set layer [$decoder getLayer]
      if {$layer ne "NULL" && [$layer getRoutingLevel] > $highest} {
        set highest [$layer getRoutingLevel]
        set worst "net [$net getName]"
      }
    }
  }
  set name [expr {$highest ? [[$tech findRoutingLayer $highest] getName] : "none"}]
  list [expr {$highest > 0 && $highest <= $top_level}] $name \
       [expr {$highest ? "$worst reaches $name, above $top_layer" : "no signal pin shape found"}]
}

check router_layers {
  set highest [$block getMaxRoutingLayer]
  if {$highest <= 0} {
    list 0 unset "the database holds no routing layer limit (set_routing_layers)"
  } else {
    set name [[$tech findRoutingLayer $highest] getName]
    list [expr {$highest <= $top_level}] $name "above $top_layer"
  }
}

check supply_layers {
  set pin_layers {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND}} continue
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        dict incr pin_layers [[$box getTechLayer] getName]
      }
    }
  }
  set wire_levels {}
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND} || ![$net isSpecial]} continue
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia]} continue
        dict incr wire_levels [[$box getTechLayer] getRoutingLevel]
      }
    }
  }
  set problems {}
  if {![dict size $pin_layers]} {
    lappend problems "no supply pin"
  } elseif {[dict keys $pin_layers] ne [list $top_supply_layer]} {
    lappend problems "supply pins on [join [dict keys $pin_layers] ,], not only $top_supply_layer"
  }
  set highest [expr {[dict size $wire_levels] ? [tcl::mathfunc::max {*}[dict keys $wire_levels]] : 0}]
  if {!$highest} {
    lappend problems "no supply wiring"
  } elseif {$highest != $supply_level} {
    lappend problems "supply wiring tops out on [[$tech findRoutingLayer $highest] getName], not $top_supply_layer"
  }
  # Layers above the signal limit carry supply only, and each of them does
  for {set layer_level [expr {$top_level + 1}]} {$layer_level <= $supply_level} {incr layer_level} {
    if {![dict exists $wire_levels $layer_level]} {
      lappend problems "no supply wiring on [[$tech findRoutingLayer $layer_level] getName]"
    }
  }
  set figure [expr {$highest ? "pins=[join [dict keys $pin_layers] ,]/grid=[[$tech findRoutingLayer $highest] getName]" : "-"}]
  list [expr {![llength $problems]}] $figure [join $problems "; "]
}

# ----------------------------------------------------------------------------
# Hop partition
# ----------------------------------------------------------------------------
if {$level eq "nxr_hop"} {

  check utilization {
    set area 0.0
    foreach inst [$block getInsts] {
      set master [$inst getMaster]
      if {[$master getType] eq "CORE_SPACER" || [regexp $filler_pattern [$master getName]]} continue
      set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
    }
    set figure [expr {100.0 * $area / (double([$core dx]) * [$core dy])}]
    set low    [expr {$utilization_target / $utilization_growth}]
    list [expr {$figure >= $low && $figure <= $utilization_target}] [format %.1f%% $figure] \
         [format "outside %.1f%% to %.1f%%" $low $utilization_target]
  }

  check aspect {
    set figure [expr {double([$die dx]) / [$die dy]}]
    lassign $hop_aspect low high
    list [expr {$figure >= $low && $figure <= $high}] [format %.3f $figure] "outside $low to $high (width over height)"
  }

  # SRAMs, west one first
  set srams {}
  foreach inst [$block getInsts] {
    if {[master_name $inst] eq "fakeram_256x64"} {
      lappend srams [list [[$inst getBBox] xMin] $inst]
    }
  }
  set srams [lmap entry [lsort -integer -index 0 $srams] {lindex $entry 1}]

  check sram_count {
    list [expr {[llength $srams] == 2}] [llength $srams] "two fakeram_256x64 expected"
  }

  check sram_corners {
    if {[llength $srams] != 2} { error "needs two SRAMs" }
    lassign $srams west east
    set west_box [$west getBBox]
    set east_box [$east getBBox]
    set offsets [list \
      [um [expr {[$west_box xMin] - [$core xMin]}]] [um [expr {[$west_box yMin] - [$core yMin]}]] \
      [um [expr {[$core xMax] - [$east_box xMax]}]] [um [expr {[$east_box yMin] - [$core yMin]}]]]
    set fixed [expr {[$west getPlacementStatus] in {FIRM LOCKED COVER} && [$east getPlacementStatus] in {FIRM LOCKED COVER}}]
    set inside [expr {[tcl::mathfunc::min {*}$offsets] >= 0}]
    set near   [expr {[tcl::mathfunc::max {*}$offsets] <= $corner_slack}]
    list [expr {$fixed && $inside && $near}] [join [lmap value $offsets {format %.3f $value}] ,]um \
         [expr {!$fixed ? "an SRAM is not fixed" : !$inside ? "an SRAM lies outside the core" : \
                "an SRAM is more than $corner_slack um from its south corner"}]
  }

  # The pins of fakeram_256x64 are on the master's left edge, so the west
  # SRAM is mirrored (MY) and the east one is not (R0).
  check sram_orientation {
    if {[llength $srams] != 2} { error "needs two SRAMs" }
    lassign $srams west east
    set figure "[$west getOrient],[$east getOrient]"
    set facing 1
    foreach inst $srams side {east west} {
      set box [$inst getBBox]
      set middle [expr {([$box xMin] + [$box xMax]) / 2}]
      foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
        set pin [$iterm getBBox]
        set centre [expr {([$pin xMin] + [$pin xMax]) / 2}]
        if {($side eq "east") != ($centre > $middle)} {
          set facing 0
        }
      }
    }
    list [expr {$figure eq "MY,R0" && $facing}] $figure \
         [expr {$figure ne "MY,R0" ? "west MY and east R0 expected" : "SRAM pins do not face the centre"}]
  }

  # A keep-out is a halo, a hard placement blockage or rows cut back from the
  # SRAM. It is measured on the two sides that face the core.
  check sram_keepout {
    if {[llength $srams] != 2} { error "needs two SRAMs" }
    set figures {}
    set worst inf
    foreach inst $srams inward {east west} {
      set box [$inst getBBox]
      set gaps [dict create north inf $inward inf]
      foreach row [$block getRows] {
        set row_box [$row getBBox]
        lassign [box_list $row_box] x0 y0 x1 y1
        if {$x0 < [$box xMax] && $x1 > [$box xMin] && $y0 < [$box yMax] && $y1 > [$box yMin]} {
          dict set gaps north -1
          continue
        }
        if {$x0 < [$box xMax] && $x1 > [$box xMin] && $y0 >= [$box yMax]} {
          dict set gaps north [expr {min([dict get $gaps north], $y0 - [$box yMax])}]
        }
        if {$y0 < [$box yMax] && $y1 > [$box yMin]} {
          if {$inward eq "east" && $x0 >= [$box xMax]} {
            dict set gaps east [expr {min([dict get $gaps east], $x0 - [$box xMax])}]
          } elseif {$inward eq "west" && $x1 <= [$box xMin]} {
            dict set gaps west [expr {min([dict get $gaps west], [$box xMin] - $x1)}]
          }
        }
      }
      set halo [$inst getHalo]
      foreach blockage [$block getBlockages] {
        if {[$blockage isSoft]} continue
        set other [$blockage getBBox]
        if {[$other xMin] <= [$box xMin] && [$other xMax] >= [$box xMax] && [$other yMin] <= [$box yMax] && [$other yMax] > [$box yMax]} {
          dict set gaps north [expr {max([dict get $gaps north], [$other yMax] - [$box yMax])}]
        }
        if {[$other yMin] <= [$box yMin] && [$other yMax] >= [$box yMax]} {
          if {$inward eq "east" && [$other xMin] <= [$box xMax] && [$other xMax] > [$box xMax]} {
            dict set gaps east [expr {max([dict get $gaps east], [$other xMax] - [$box xMax])}]
          } elseif {$inward eq "west" && [$other xMax] >= [$box xMin] && [$other xMin] < [$box xMin]} {
            dict set gaps west [expr {max([dict get $gaps west], [$box xMin] - [$other xMin])}]
          }
        }
      }
      if {$halo ne "NULL"} {
        dict set gaps north [expr {max([dict get $gaps north], [$halo yMax])}]
        dict set gaps $inward [expr {max([dict get $gaps $inward], $inward eq "east" ? [$halo xMax] : [$halo xMin])}]
      }
      dict for {side gap} $gaps {
        if {$gap eq "inf"} continue
        set worst [expr {min($worst, $gap)}]
        lappend figures "[$inst getName]:$side=[format %.3f [um $gap]]"
      }
    }
    if {$worst eq "inf"} {
      set worst_um none
    } else {
      set worst_um [format %.3fum [um $worst]]
    }
    list [expr {$worst ne "inf" && $worst > 0}] $worst_um \
         "the closest placement rows touch or overlap an SRAM ([join $figures {, }])"
  }

  # Ring ports on the west and east edges, cluster ports on the north edge,
  # all else on the south edge
  check pin_sides {
    set wrong {}
    set count 0
    foreach bterm [signal_ports] {
      set name [$bterm getName]
      switch -regexp -- $name {
        {^(east_in|west_out)_}  { set side west }
        {^(east_out|west_in)_}  { set side east }
        {^(inject|drop)_}       { set side north }
        default                 { set side south }
      }
      incr count
      set edge [pin_edge $bterm]
      if {$edge ne $side} {
        lappend wrong "$name on $edge"
      }
    }
    list [expr {![llength $wrong] && $count}] "[expr {$count - [llength $wrong]}]/$count" \
         "[llength $wrong] misplaced, first: [join [lrange $wrong 0 4] {, }]"
  }

  # A pin pair that meets across the channel has the same height and layer.
  check ring_pin_pairs {
    set pairs 0
    set wrong {}
    foreach {outgoing incoming} {east_out_data east_in_data east_out_valid east_in_valid
                                 west_out_data west_in_data west_out_valid west_in_valid} {
      set out_bits [bus_ports $outgoing]
      set in_bits  [bus_ports $incoming]
      if {![dict size $out_bits] || [dict size $out_bits] != [dict size $in_bits]} {
        error "$outgoing and $incoming differ in width"
      }
      dict for {bit out_port} $out_bits {
        incr pairs
        lassign [pin_shape $out_port] - out_y out_layer
        lassign [pin_shape [dict get $in_bits $bit]] - in_y in_layer
        if {$out_y != $in_y || $out_layer ne $in_layer} {
          lappend wrong "$outgoing\[$bit\]"
        }
      }
    }
    list [expr {![llength $wrong]}] "[expr {$pairs - [llength $wrong]}]/$pairs" \
         "[llength $wrong] pairs apart, first: [join [lrange $wrong 0 4] {, }]"
  }

  # Bit b of every lane lies in one slice of the edge, slices in bit order.
  check ring_pin_order {
    set crossings {}
    foreach {edge buses} {west {east_in_data west_out_data} east {east_out_data west_in_data}} {
      set slices {}
      foreach bus $buses {
        dict for {index port} [bus_ports $bus] {
          set y [lindex [pin_shape $port] 1]
          set bit [expr {$index % 64}]
          if {[dict exists $slices $bit]} {
            lassign [dict get $slices $bit] low high
            dict set slices $bit [list [expr {min($low, $y)}] [expr {max($high, $y)}]]
          } else {
            dict set slices $bit [list $y $y]
          }
        }
      }
      set rising  0
      set falling 0
      for {set bit 0} {$bit < 63} {incr bit} {
        lassign [dict get $slices $bit] low high
        lassign [dict get $slices [expr {$bit + 1}]] next_low next_high
        if {$high < $next_low} { incr rising }
        if {$next_high < $low} { incr falling }
      }
      if {max($rising, $falling) != 63} {
        lappend crossings "$edge [expr {63 - max($rising, $falling)}] slices out of order"
      }
    }
    list [expr {![llength $crossings]}] [expr {[llength $crossings] ? [llength $crossings] : "ordered"}] \
         [join $crossings {, }]
  }
}

# ----------------------------------------------------------------------------
# Ring top level
# ----------------------------------------------------------------------------
if {$level eq "nxr_ring"} {

  check outline_ratio {
    set figure [expr {double([$die dx]) / [$die dy]}]
    lassign $outline_ratio low high
    list [expr {$figure >= $low && $figure <= $high}] [format %.2f $figure] "outside $low to $high"
  }

  # Hops in name order, west first
  set hops {}
  foreach inst [$block getInsts] {
    if {[master_name $inst] eq "nxr_hop"} {
      lappend hops [list [[$inst getBBox] xMin] $inst]
    }
  }
  set hops [lmap entry [lsort -integer -index 0 $hops] {lindex $entry 1}]
  set hop_width [expr {[llength $hops] ? [[[lindex $hops 0] getMaster] getWidth] : 0}]

  check hop_row {
    set names  [lmap inst $hops {$inst getName}]
    set orients [lsort -unique [lmap inst $hops {$inst getOrient}]]
    set rows    [lsort -unique [lmap inst $hops {[$inst getBBox] yMin}]]
    set expected {u_hop0 u_hop1 u_hop2 u_hop3 u_hop4 u_hop5 u_hop6 u_hop7}
    list [expr {$names eq $expected && [llength $orients] == 1 && [llength $rows] == 1}] \
         "[llength $hops]/[join $orients ,]" \
         [expr {$names ne $expected ? "west to east: [join $names ,]" : [llength $orients] != 1 ? "mixed orientations" : "not in one row"}]
  }

  check hop_grid {
    if {![llength $hops]} { error "no nxr_hop instance" }
    set site   [[lindex [$block getRows] 0] getSite]
    set wrong {}
    foreach inst $hops {
      set box [$inst getBBox]
      if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend wrong "[$inst getName] outside the core"
      } elseif {([$box xMin] - [$core xMin]) % [$site getWidth] || ([$box yMin] - [$core yMin]) % [$site getHeight]} {
        lappend wrong "[$inst getName] off the site grid"
      } elseif {([$box xMin] - [$die xMin]) % round($hop_grid_x * $units) || ([$box yMin] - [$die yMin]) % round($hop_grid_y * $units)} {
        lappend wrong "[$inst getName] off the $hop_grid_x x $hop_grid_y um grid"
      } elseif {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        lappend wrong "[$inst getName] not fixed"
      }
    }
    list [expr {![llength $wrong]}] "[expr {[llength $hops] - [llength $wrong]}]/[llength $hops]" [join $wrong {, }]
  }

  check channels {
    if {[llength $hops] < 2} { error "fewer than two hops" }
    set widths {}
    foreach west [lrange $hops 0 end-1] east [lrange $hops 1 end] {
      lappend widths [um [expr {[[$east getBBox] xMin] - [[$west getBBox] xMax]}]]
    }
    set south [um [expr {[tcl::mathfunc::min {*}[lmap inst $hops {[$inst getBBox] yMin}]] - [$die yMin]}]]
    set north [um [expr {[$die yMax] - [tcl::mathfunc::max {*}[lmap inst $hops {[$inst getBBox] yMax}]]}]]
    set widest [tcl::mathfunc::max {*}$widths $south $north]
    set narrowest [tcl::mathfunc::min {*}$widths $south $north]
    list [expr {$widest <= $band_limit && $narrowest > 0}] \
         [format "%.3f/%.3f/%.3fum" [tcl::mathfunc::max {*}$widths] $north $south] \
         "channel/north/south above $band_limit um or hops touching"
  }

  # Cluster ports north, AHB, TAP, fabric clock and reset, ring reset and
  # step start west, scan south, the ring clock south at the east end
  check pin_sides {
    set wrong {}
    set count 0
    foreach bterm [signal_ports] {
      set name [$bterm getName]
      switch -regexp -- $name {
        {^cluster\d+_}                                      { set side north }
        {^(ahb_|tap_)|^(fab_clk|fab_rst_n|ring_rst_n|step_sync)$} { set side west }
        {^(scan_in|scan_out)\[|^(scan_en|test_mode|ring_clk)$}    { set side south }
        default                                             { set side "none" }
      }
      incr count
      set edge [pin_edge $bterm]
      if {$edge ne $side} {
        lappend wrong "$name on $edge"
      }
    }
    list [expr {![llength $wrong] && $count}] "[expr {$count - [llength $wrong]}]/$count" \
         "[llength $wrong] misplaced, first: [join [lrange $wrong 0 4] {, }]"
  }

  check cluster_pins {
    if {[llength $hops] != 8} { error "needs eight hops" }
    set wrong {}
    set count 0
    foreach bterm [signal_ports] {
      if {![regexp {^cluster(\d+)_} [$bterm getName] -> cluster]} continue
      incr count
      set box [[lindex $hops $cluster] getBBox]
      set x [lindex [pin_shape $bterm] 0]
      if {$x < [$box xMin] || $x > [$box xMax]} {
        lappend wrong [$bterm getName]
      }
    }
    list [expr {![llength $wrong] && $count}] "[expr {$count - [llength $wrong]}]/$count" \
         "[llength $wrong] not above their hop, first: [join [lrange $wrong 0 4] {, }]"
  }

  check ring_clk_corner {
    set bterm [$block findBTerm ring_clk]
    if {$bterm eq "NULL"} { error "no ring_clk port" }
    set distance [expr {[$die xMax] - [lindex [pin_shape $bterm] 0]}]
    list [expr {[pin_edge $bterm] eq "south" && $distance <= $hop_width}] [format %.3fum [um $distance]] \
         "ring_clk must be on the south edge within one hop width ([format %.3f [um $hop_width]] um) of the east end"
  }
}

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------
# Chains are traced from scan_in[c] through buffers and inverters only, from
# SI to the flop's output, and at the top through each hop from its
# scan_in[c] to its scan_out[c], until scan_out[c].
proc through_cell {inst} {
  set name [master_name $inst]
  return [expr {[regexp $::buffer_pattern $name] || [regexp $::inverter_pattern $name]}]
}

# An AND gate whose other input comes from the test_mode port passes the
# chain in test mode: the top holds its scan outputs low outside test mode
# so.
proc scan_out_gate {inst} {
  if {![regexp {^AND2x} [master_name $inst]]} {
    return 0
  }
  foreach pin {A B} {
    set net [[$inst findITerm $pin] getNet]
    if {$net ne "NULL" && [source_port $net] eq "test_mode"} {
      return 1
    }
  }
  return 0
}

proc output_iterms {inst} {
  set outputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      lappend outputs $iterm
    }
  }
  return $outputs
}

# Chain loads of a net: SI pins, hop scan_in pins and scan_out ports
proc chain_loads {net} {
  set loads {}
  set nets [list $net]
  set seen {}
  while {[llength $nets]} {
    set nets [lassign $nets net]
    if {[dict exists $seen $net]} continue
    dict set seen $net 1
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT" && [regexp {^scan_out\[(\d+)\]$} [$bterm getName]]} {
        lappend loads [list port $bterm]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set pin  [[$iterm getMTerm] getName]
      if {[[$inst getMaster] isBlock]} {
        if {[regexp {^scan_in\[\d+\]$} $pin]} {
          lappend loads [list hop $iterm]
        }
      } elseif {$pin eq "SI" && [regexp $::scan_flop_pattern [master_name $inst]]} {
        lappend loads [list flop $inst]
      } elseif {[through_cell $inst] || [scan_out_gate $inst]} {
        foreach output [output_iterms $inst] {
          lappend nets [$output getNet]
        }
      }
    }
  }
  return $loads
}

# Port that drives a net through buffers, inverters and (for clocks) clock
# gates, with ~ in front when the path inverts
array set source_cache {}
proc source_port {net {gates 0}} {
  set key "$net/$gates"
  if {[info exists ::source_cache($key)]} {
    return $::source_cache($key)
  }
  set source "?"
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      set source [$bterm getName]
    }
  }
  if {$source eq "?"} {
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set name [master_name $inst]
      set input ""
      if {[through_cell $inst]} {
        foreach candidate [$inst getITerms] {
          if {[$candidate isInputSignal] && [$candidate getNet] ne "NULL"} {
            set input [$candidate getNet]
          }
        }
      } elseif {$gates && [regexp $::clock_gate_pattern $name]} {
        set input [[$inst findITerm CLK] getNet]
      }
      if {$input ne "" && $input ne "NULL"} {
        set source [source_port $input $gates]
        if {[regexp $::inverter_pattern $name]} {
          set source [expr {[string index $source 0] eq "~" ? [string range $source 1 end] : "~$source"}]
        }
      } else {
        set source "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  set ::source_cache($key) $source
  return $source
}

set expected_clocks $chain_clocks($level)
set chain_count     [llength $expected_clocks]
set scan_in_ports   [bus_ports scan_in]
set scan_out_ports  [bus_ports scan_out]

check scan_ports {
  set figure "[dict size $scan_in_ports]/[dict size $scan_out_ports]"
  list [expr {[dict size $scan_in_ports] == $chain_count && [dict size $scan_out_ports] == $chain_count}] \
       $figure "$chain_count scan_in and scan_out bits expected"
}

# Trace every chain
set on_chain {}
set chain_problems {}
set chain_lengths {}
set chain_clock_sets {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set clocks {}
  set length 0
  set problem ""
  if {![dict exists $scan_in_ports $chain] || ![dict exists $scan_out_ports $chain]} {
    set problem "no scan_in\[$chain\] or scan_out\[$chain\] port"
  } else {
    set net [[dict get $scan_in_ports $chain] getNet]
    set next_hop 0
    while {$problem eq ""} {
      if {$net eq "NULL"} {
        set problem "open after $length elements"
        break
      }
      set loads [chain_loads $net]
      if {[llength $loads] != 1} {
        set problem [expr {[llength $loads] ? "forks after $length elements" : "breaks after $length elements"}]
        break
      }
      lassign [lindex $loads 0] kind object
      if {$kind eq "port"} {
        if {[$object getName] ne "scan_out\[$chain\]"} {
          set problem "ends at [$object getName]"
        }
        break
      }
      incr length
      if {$kind eq "hop"} {
        set inst [$object getInst]
        set pin  [[$object getMTerm] getName]
        if {$pin ne "scan_in\[$chain\]" || [$inst getName] ne "u_hop$next_hop" || $chain >= $hop_chains} {
          set problem "enters [$inst getName]/$pin out of order"
          break
        }
        incr next_hop
        dict set clocks [source_port [[$inst findITerm ring_clk] getNet] 1] 1
        set net [[$inst findITerm "scan_out\[$chain\]"] getNet]
        continue
      }
      if {[dict exists $on_chain $object]} {
        set problem "meets [$object getName] a second time"
        break
      }
      dict set on_chain $object $chain
      dict set clocks [source_port [[$object findITerm CLK] getNet] 1] 1
      set outputs [output_iterms $object]
      set net [expr {[llength $outputs] == 1 ? [[lindex $outputs 0] getNet] : "NULL"}]
    }
    if {$problem eq "" && $level eq "nxr_ring" && $chain < $hop_chains && $next_hop != 8} {
      set problem "passes [expr {$next_hop}] of 8 hops"
    }
  }
  if {$problem ne ""} {
    lappend chain_problems "chain $chain $problem"
  }
  lappend chain_lengths $length
  lappend chain_clock_sets [dict keys $clocks]
}

# Every SI pin open means the chains are not stitched yet.
set stitched 0
set scan_flops {}
set other_flops {}
foreach inst [$block getInsts] {
  set name [master_name $inst]
  if {[regexp $scan_flop_pattern $name]} {
    lappend scan_flops $inst
    if {[[$inst findITerm SI] getNet] ne "NULL"} {
      set stitched 1
    }
  } elseif {[regexp $plain_flop_pattern $name] || [regexp $latch_pattern $name]} {
    lappend other_flops $inst
  }
}

check scan_chains {
  set reason [join $chain_problems {; }]
  if {!$stitched} {
    set reason "the chains are not stitched (every SI pin is open): $reason"
  }
  list [expr {![llength $chain_problems]}] "[expr {$chain_count - [llength $chain_problems]}]/$chain_count" $reason
}

check scan_flops {
  set off_chain 0
  foreach inst $scan_flops {
    if {![dict exists $on_chain $inst]} {
      incr off_chain
    }
  }
  # Only flops with an asynchronous reset may stay out of scan, and only at
  # the top (reset synchronizer and TAP).
  set unscanned {}
  foreach inst $other_flops {
    if {$level ne "nxr_ring" || ![regexp $async_flop_pattern [master_name $inst]]} {
      lappend unscanned [$inst getName]
    }
  }
  set figure "[dict size $on_chain]/[llength $scan_flops]"
  list [expr {[llength $scan_flops] && !$off_chain && ![llength $unscanned]}] $figure \
       [expr {![llength $scan_flops] ? "no scan flop" : $off_chain ? "$off_chain scan flops on no chain" : \
              "[llength $unscanned] flops without scan, first: [join [lrange $unscanned 0 4] {, }]"}]
}

check scan_clocks {
  set wrong {}
  set checked 0
  for {set chain 0} {$chain < $chain_count} {incr chain} {
    set clocks   [lindex $chain_clock_sets $chain]
    set expected [lindex $expected_clocks $chain]
    if {![llength $clocks]} continue
    incr checked
    if {$clocks ne [list $expected]} {
      lappend wrong "chain $chain on [join $clocks ,]"
    }
  }
  if {$checked < $chain_count} {
    lappend wrong "[expr {$chain_count - $checked}] chains hold no flop or hop to check"
  }
  list [expr {![llength $wrong]}] "$checked/$chain_count" [join $wrong {; }]
}

check scan_enable {
  set wrong 0
  foreach inst $scan_flops {
    set net [[$inst findITerm SE] getNet]
    if {$net eq "NULL" || [source_port $net] ne "scan_en"} {
      incr wrong
    }
  }
  list [expr {[llength $scan_flops] && !$wrong}] "[expr {[llength $scan_flops] - $wrong}]/[llength $scan_flops]" \
       [expr {[llength $scan_flops] ? "SE of $wrong scan flops is not driven by scan_en" : "no scan flop"}]
}

finish
