# ----------------------------------------------------------------------------
# top_scan_chains.tcl   Top scan chains 8 to 11, stitched by location
# ----------------------------------------------------------------------------

# Sourced by top_place.tcl after global placement. Chains never mix clocks:
# the ring clock's flops form chains 8 (west half) and 9 (east half), the
# fabric clock's chain 10 and the TAP clock's chain 11. Every scan pin of
# these chains is at the west end of the south edge, so each chain runs east
# along the southern half of its flops and comes back along the northern half.
set block [ord::get_db_block]

# The clock port behind a flop's clock pin, through clock gates and buffers.
proc clock_port {inst} {
  set net [[$inst findITerm CLK] getNet]
  while {![llength [$net getBTerms]]} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      error "the clock of [$inst getName] has no driver"
    }
    set input [$driver findITerm CLK]
    if {$input eq "NULL"} {
      set input [$driver findITerm A]
    }
    if {$input eq "NULL"} {
      error "the clock of [$inst getName] passes [$driver getName], which is neither a clock gate nor a buffer"
    }
    set net [$input getNet]
  }
  return [[lindex [$net getBTerms] 0] getName]
}

# ----------------------------------------------------------------------------
# Flops of each chain
# ----------------------------------------------------------------------------
set domains {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  lassign [$inst getLocation] x y
  dict lappend domains [clock_port $inst] [list $x $y $inst]
}
foreach port [dict keys $domains] {
  if {$port ni {ring_clk fab_clk tap_tck}} {
    error "scan flops on $port have no chain"
  }
}

set ring_flops [lsort -integer -index 0 [dict get $domains ring_clk]]
set ring_half  [expr {[llength $ring_flops] / 2}]
set chains [dict create \
  8  [lrange $ring_flops 0 [expr {$ring_half - 1}]] \
  9  [lrange $ring_flops $ring_half end] \
  10 [dict get $domains fab_clk] \
  11 [dict get $domains tap_tck]]

# ----------------------------------------------------------------------------
# Stitching
# ----------------------------------------------------------------------------
# QN inverts, so every flop inverts the shifted data.
set chain_lengths {}
dict for {chain flops} $chains {
  set by_y  [lsort -integer -index 1 $flops]
  set half  [expr {[llength $by_y] / 2}]
  set out   [lsort -integer -index 0 [lrange $by_y 0 [expr {$half - 1}]]]
  set back  [lsort -integer -decreasing -index 0 [lrange $by_y $half end]]
  set order [lmap flop [concat $out $back] {lindex $flop 2}]

  # A chain must not end on a synchronizer's first stage, whose input comes
  # from another clock, so the last flop that is not one moves to the end.
  set last [expr {[llength $order] - 1}]
  while {$last >= 0 && [string first {sync.stage\[0\]} [[lindex $order $last] getName]] >= 0} {
    incr last -1
  }
  if {$last < 0} {
    error "scan chain $chain holds only synchronizer first stages"
  }
  set order [concat [lreplace $order $last $last] [list [lindex $order $last]]]
  lappend chain_lengths $chain [llength $order]

  set source [[$block findBTerm "scan_in\[$chain\]"] getNet]
  foreach flop $order {
    [$flop findITerm SI] connect $source
    set output [$flop findITerm QN]
    set source [$output getNet]
    if {$source eq "NULL"} {
      set source [odb::dbNet_create $block "[$flop getName]_scan"]
      $output connect $source
    }
  }

  # The RTL ties the chain output low. The last flop takes over from the tie
  # cell, behind the port's buffer where there is one.
  set port [$block findBTerm "scan_out\[$chain\]"]
  set driver ""
  foreach iterm [[$port getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver ne "" && [string match BUF* [[$driver getMaster] getName]]} {
    [$driver findITerm A] connect $source
  } elseif {$driver ne "" && [string match TIELO* [[$driver getMaster] getName]]} {
    $port connect $source
  } else {
    error "scan_out\[$chain\] is driven neither by a buffer nor by a tie cell"
  }
}

# A tie cell that drives nothing any more is removed.
foreach inst [$block getInsts] {
  if {![string match TIELO* [[$inst getMaster] getName]]} continue
  set net [[$inst findITerm L] getNet]
  if {$net eq "NULL" || ([llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0)} {
    if {$net ne "NULL"} {
      odb::dbNet_destroy $net
    }
    odb::dbInst_destroy $inst
  }
}
# ----------------------------------------------------------------------------
# Scan outputs held low outside test mode
# ----------------------------------------------------------------------------
# The last flop of a chain has no reset, so a scan output driven by it
# straight would stay unknown after reset in functional mode. Each scan
# output passes an AND gate with test mode, behind the port's buffer: low
# in functional mode, as the RTL has it, and the chain's data in test mode.
# Test mode is taken behind its port buffer, the one load of the port's net.
set test_mode_loads [[[$block findBTerm test_mode] getNet] getITerms]
if {[llength $test_mode_loads] != 1} {
  error "test_mode drives [llength $test_mode_loads] pins, not its port buffer alone"
}
set test_mode_buffer [[lindex $test_mode_loads 0] getInst]
if {![string match BUF* [[$test_mode_buffer getMaster] getName]]} {
  error "test_mode drives [$test_mode_buffer getName], which is not a buffer"
}
set test_mode_net [[$test_mode_buffer findITerm Y] getNet]
set and_master [[ord::get_db] findMaster AND2x2_ASAP7_75t_L]
foreach bterm [$block getBTerms] {
  if {![regexp {^scan_out\[(\d+)\]$} [$bterm getName] -> chain]} continue
  set buffer ""
  foreach iterm [[$bterm getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      set buffer [$iterm getInst]
    }
  }
  if {$buffer eq "" || ![string match BUF* [[$buffer getMaster] getName]]} {
    error "[$bterm getName] has no port buffer to gate behind"
  }
  set input [$buffer findITerm A]
  set data  [$input getNet]
  set gate  [odb::dbInst_create $block $and_master scan_out_gate_$chain]
  set gated [odb::dbNet_create $block scan_out_gated_$chain]
  [$gate findITerm A] connect $data
  [$gate findITerm B] connect $test_mode_net
  [$gate findITerm Y] connect $gated
  $input disconnect
  $input connect $gated
  $gate setLocation {*}[$buffer getLocation]
  $gate setPlacementStatus PLACED
}

puts "scan: chains [join [lmap {chain length} $chain_lengths {format "%s of %d" $chain $length}] {, }] flops"
