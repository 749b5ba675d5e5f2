# ----------------------------------------------------------------------------
# floorplan_faults.tcl   Bad copies of a database for the floorplan check
# ----------------------------------------------------------------------------
# usage: NXR_DB=<good odb> NXR_FAULT=<fault> NXR_BAD_DB=<odb to write> \
#        openroad -exit -no_init tests/cases/floorplan_faults.tcl

set fault  $::env(NXR_FAULT)
set output $::env(NXR_BAD_DB)

read_db $::env(NXR_DB)
set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set units [$block getDbUnitsPerMicron]
set die   [$block getDieArea]

# ----------------------------------------------------------------------------
# Editing helpers
# ----------------------------------------------------------------------------
proc must {object what} {
  if {$object eq "NULL" || $object eq ""} {
    error "$what not found"
  }
  return $object
}

proc sram {side} {
  set srams {}
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeram_256x64"} {
      lappend srams [list [[$inst getBBox] xMin] $inst]
    }
  }
  set srams [lsort -integer -index 0 $srams]
  return [must [lindex $srams [expr {$side eq "west" ? 0 : "end"}] 1] "$side SRAM"]
}

proc move_inst {inst dx dy} {
  set status [$inst getPlacementStatus]
  $inst setPlacementStatus PLACED
  lassign [$inst getLocation] x y
  $inst setLocation [expr {$x + $dx}] [expr {$y + $dy}]
  $inst setPlacementStatus $status
}

# Replaces the pin shape of a port, keeping its size
proc move_pin {name layer x y} {
  set bterm [must [$::block findBTerm $name] "port $name"]
  set bpin  [lindex [$bterm getBPins] 0]
  set box   [lindex [$bpin getBoxes] 0]
  set half_x [expr {[$box getDX] / 2}]
  set half_y [expr {[$box getDY] / 2}]
  odb::dbBPin_destroy $bpin
  set bpin [odb::dbBPin_create $bterm]
  odb::dbBox_create $bpin [must [$::tech findLayer $layer] "layer $layer"] \
    [expr {$x - $half_x}] [expr {$y - $half_y}] [expr {$x + $half_x}] [expr {$y + $half_y}]
  $bpin setPlacementStatus PLACED
}

proc pin_centre {name} {
  set box [[must [$::block findBTerm $name] "port $name"] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc pin_layer {name} {
  set bpin [lindex [[$::block findBTerm $name] getBPins] 0]
  return [[[lindex [$bpin getBoxes] 0] getTechLayer] getName]
}

# ----------------------------------------------------------------------------
# Faults
# ----------------------------------------------------------------------------
set micron $units
switch $fault {
  sram_corner {
    move_inst [sram east] [expr {-5 * $micron}] 0
  }
  sram_mirror {
    set inst [sram west]
    set status [$inst getPlacementStatus]
    $inst setPlacementStatus PLACED
    $inst setOrient R0
    $inst setPlacementStatus $status
  }
  sram_keepout {
    set inst [sram west]
    set row  [lindex [$block getRows] 0]
    set site [$row getSite]
    set box  [$inst getBBox]
    set count [expr {[$box getDX] / [$site getWidth]}]
    odb::dbRow_create $block fault_row $site [$box xMin] [$box yMax] R0 HORIZONTAL $count [$site getWidth]
  }
  pin_side {
    set name [expr {[$block getName] eq "nxr_hop" ? "east_in_data\[0\]" : "ahb_hsel"}]
    set depth [[[must [$block findBTerm $name] "port $name"] getBBox] dy]
    move_pin $name [pin_layer $name] [expr {[$die xMax] / 2}] [expr {[$die yMax] - $depth / 2}]
  }
  pin_pair {
    lassign [pin_centre "east_out_data\[3\]"] x y
    move_pin "east_out_data\[3\]" [pin_layer "east_out_data\[3\]"] $x [expr {$y + 2 * $micron}]
  }
  pin_layer {
    set name [expr {[$block getName] eq "nxr_hop" ? "slot_start" : "step_sync"}]
    lassign [pin_centre $name] x y
    move_pin $name [expr {[$block getName] eq "nxr_hop" ? "M7" : "M8"}] $x $y
  }
  wire_layer {
    set layer [must [$tech findLayer [expr {[$block getName] eq "nxr_hop" ? "M7" : "M8"}]] "layer"]
    set net [must [[must [$block findBTerm "scan_in\[0\]"] "port scan_in\[0\]"] getNet] "scan_in\[0\] net"]
    lassign [pin_centre "scan_in\[0\]"] x y
    set wire [odb::dbWire_create $net]
    set encoder [odb::dbWireEncoder]
    $encoder begin $wire
    $encoder newPath $layer ROUTED
    $encoder addPoint $x [expr {$y + $micron}]
    $encoder addPoint $x [expr {$y + 5 * $micron}]
    $encoder end
  }
  supply_layer {
    set net [must [$block findNet VDD] "net VDD"]
    set swire [odb::dbSWire_create $net ROUTED]
    odb::dbSBox_create $swire [must [$tech findLayer M7] "layer M7"] \
      [$die xMin] [expr {[$die yMax] / 2}] [$die xMax] [expr {[$die yMax] / 2 + $micron}] STRIPE
  }
  scan_break {
    set port [must [$block findBTerm "scan_out\[0\]"] "port scan_out\[0\]"]
    $port connect [odb::dbNet_create $block fault_open]
  }
  scan_gate {
    # The gate of scan_out[8] takes scan enable in place of test mode.
    set gate   [must [$block findInst scan_out_gate_8] scan_out_gate_8]
    set enable [must [[[lindex [[[$block findBTerm scan_en] getNet] getITerms] 0] getInst] findITerm Y] "scan_en port buffer"]
    [$gate findITerm B] disconnect
    [$gate findITerm B] connect [$enable getNet]
  }
  hop_order {
    set first  [must [$block findInst u_hop1] u_hop1]
    set second [must [$block findInst u_hop2] u_hop2]
    lassign [$first getLocation] x1 y1
    lassign [$second getLocation] x2 y2
    move_inst $first [expr {$x2 - $x1}] 0
    move_inst $second [expr {$x1 - $x2}] 0
  }
  hop_grid {
    set site [[lindex [$block getRows] 0] getSite]
    move_inst [must [$block findInst u_hop3] u_hop3] [$site getWidth] 0
  }
  channel {
    move_inst [must [$block findInst u_hop7] u_hop7] [expr {4 * $micron}] 0
  }
  cluster_pin {
    lassign [pin_centre "cluster3_drop_valid\[0\]"] x y
    lassign [pin_centre "cluster4_drop_valid\[0\]"] x4 y4
    move_pin "cluster3_drop_valid\[0\]" [pin_layer "cluster3_drop_valid\[0\]"] $x4 $y
  }
  ring_clk_west {
    lassign [pin_centre ring_clk] x y
    move_pin ring_clk [pin_layer ring_clk] [expr {100 * $micron}] $y
  }
  default {
    error "unknown fault $fault"
  }
}

write_db $output
puts "fault $fault written to $output"
