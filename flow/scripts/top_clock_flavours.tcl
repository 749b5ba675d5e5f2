# ----------------------------------------------------------------------------
# top_clock_flavours.tcl   The taps' leaves and their balance by flavour
# ----------------------------------------------------------------------------
# Sourced by the ECO rounds (top_eco.tcl) and the clock round
# (top_eco_clock.tcl), after top_setup.tcl and with the routed extraction
# read.
#
# The clock round balances a leaf in steps of one delay buffer, some 25 ps at
# SS once routed, so a leaf may stay up to half a step from its target. On
# the routed extraction of each ECO round, every leaf buffer of the taps and
# the balance buffer nearest it therefore take the flavour (SLVT, LVT or RVT)
# that brings the leaf's registers nearest their target: for the hop's BUFx12
# leaves the LVT flavour came 5 ps and the RVT flavour 14 ps after the SLVT
# one (run record "hop leaf flavours"). A flavour has the same footprint and
# pins, so no wire changes, and the round's timing repair that follows sees
# the new clock.

# Leaves below a tap net: each driver whose net reaches register clock pins,
# with those pins, through buffers and clock gates
proc tap_leaves {net} {
  set leaves {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    set driver ""
    set pins   {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isOutputSignal]} {
        set driver $inst
        continue
      }
      set master [[$inst getMaster] getName]
      if {[string match BUF* $master] || [string match ICG* $master]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend nets [$output getNet]
          }
        }
      } elseif {[[$iterm getMTerm] getName] eq "CLK"} {
        lappend pins "[$inst getName]/CLK"
      }
    }
    if {[llength $pins] && $driver ne ""} {
      dict lappend leaves $driver {*}$pins
    }
  }
  return $leaves
}

proc mean_arrival {pins} {
  set total 0.0
  foreach pin $pins {
    set arrival [get_property [get_pins $pin] arrival_max_rise]
    if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
      error "$pin has no clock arrival"
    }
    set total [expr {$total + $arrival}]
  }
  return [expr {$total / [llength $pins]}]
}

proc flavoured {master flavour} {
  if {![regexp {^(.*_ASAP7_75t_)(L|R|SL)$} $master -> stem]} {
    error "flavour: $master has no flavour suffix"
  }
  return $stem$flavour
}

proc flavour_of {inst} {
  regsub {^.*_ASAP7_75t_} [[$inst getMaster] getName] {}
}

# The leaf's buffer, and the balance buffer in front of it if it has one
proc flavour_cells {block leaf} {
  set cells [list $leaf]
  foreach iterm [[[$leaf findITerm A] getNet] getITerms] {
    if {![$iterm isOutputSignal]} continue
    set driver [$iterm getInst]
    if {[string match "[$leaf getName]_balance*" [$driver getName]]
        && [string match BUF* [[$driver getMaster] getName]]} {
      lappend cells $driver
    }
  }
  return $cells
}

proc set_flavours {block leaf setting} {
  set db [ord::get_db]
  foreach cell [flavour_cells $block $leaf] flavour $setting {
    if {$flavour eq "" || [flavour_of $cell] eq $flavour} continue
    set held [$cell isDoNotTouch]
    $cell setDoNotTouch 0
    $cell swapMaster [$db findMaster [flavoured [[$cell getMaster] getName] $flavour]]
    $cell setDoNotTouch $held
  }
}

# Each leaf's mean arrival less its target
proc deviations {leaves targets pins_of} {
  set result {}
  foreach leaf $leaves {
    set name [$leaf getName]
    dict set result $name [expr {[mean_arrival [dict get $pins_of $name]] - [dict get $targets $name]}]
  }
  return $result
}

# Balances every buffer leaf of the eight taps by flavour against its tap's
# target, the hop's clock pin plus hop_latency, and returns the report lines.
proc balance_flavours {block hop_latency prefix} {
  set flavours {SL L R}
  set leaves   {}
  set targets  {}
  set pins_of  {}
  set tap_of   {}
  foreach hop {0 1 2 3 4 5 6 7} {
    set tap [$block findInst trunk_tap_$hop]
    if {$tap eq "NULL"} {
      error "$prefix: no trunk_tap_$hop"
    }
    set target [expr {[get_property [get_pins u_hop$hop/ring_clk] arrival_max_rise] + $hop_latency}]
    dict for {leaf pins} [tap_leaves [[$tap findITerm Y] getNet]] {
      if {![string match BUF* [[$leaf getMaster] getName]] || [string match trunk_* [$leaf getName]]} continue
      lappend leaves $leaf
      dict set targets [$leaf getName] $target
      dict set pins_of [$leaf getName] $pins
      dict set tap_of  [$leaf getName] $hop
    }
  }
  if {![llength $leaves]} {
    error "$prefix: no buffer leaf below the taps"
  }
  set chosen {}
  foreach leaf $leaves {
    dict set chosen [$leaf getName] [lmap cell [flavour_cells $block $leaf] {flavour_of $cell}]
  }
  set start [deviations $leaves $targets $pins_of]

  # Every setting on every leaf at once, one timing update a setting
  set tried {}
  dict for {name deviation} $start {
    dict set tried $name [list [list [dict get $chosen $name] $deviation]]
  }
  foreach own $flavours {
    foreach nearest $flavours {
      set changed {}
      foreach leaf $leaves {
        set setting [list $own]
        if {[llength [flavour_cells $block $leaf]] > 1} {
          lappend setting $nearest
        } elseif {$nearest ne "SL"} {
          continue
        }
        set_flavours $block $leaf $setting
        lappend changed [list $leaf $setting]
      }
      set now [deviations $leaves $targets $pins_of]
      foreach item $changed {
        lassign $item leaf setting
        dict lappend tried [$leaf getName] [list $setting [dict get $now [$leaf getName]]]
        set_flavours $block $leaf [dict get $chosen [$leaf getName]]
      }
    }
  }

  # Each leaf takes the setting nearest its target
  set swapped 0
  foreach leaf $leaves {
    set name [$leaf getName]
    set best [lindex [lsort -real -index 1 [lmap try [dict get $tried $name] {
      list [lindex $try 0] [expr {abs([lindex $try 1])}]
    }]] 0 0]
    if {$best ne [dict get $chosen $name]} {
      incr swapped
    }
    set_flavours $block $leaf $best
    dict set chosen $name $best
  }
  set end [deviations $leaves $targets $pins_of]

  set lines {}
  foreach hop {0 1 2 3 4 5 6 7} {
    set before {}
    set after  {}
    dict for {name deviation} $start {
      if {[dict get $tap_of $name] != $hop} continue
      lappend before $deviation
      lappend after [dict get $end $name]
    }
    if {![llength $before]} continue
    set before [lsort -real $before]
    set after  [lsort -real $after]
    lappend lines [format "%s: tap %d, %3d buffer leaves %.1f to %.1f ps from the target before, %.1f to %.1f ps after" \
      $prefix $hop [llength $before] [lindex $before 0] [lindex $before end] [lindex $after 0] [lindex $after end]]
  }
  set counts {}
  dict for {name setting} $chosen {
    dict incr counts [join $setting /]
  }
  lappend lines "$prefix: $swapped of [llength $leaves] leaves changed flavour; flavours (leaf/balance buffer): $counts"
  return $lines
}
