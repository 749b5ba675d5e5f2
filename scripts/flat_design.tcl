# ----------------------------------------------------------------------------
# flat_design.tcl   Flat ring with hop netlists, one corner and mode
# ----------------------------------------------------------------------------
# Sourced by flat_timing.tcl, clock_insertion.tcl and clock_skew.tcl in sta,
# after they set the variable check to their own name.

set started [clock seconds]
set root    [file normalize [file dirname [info script]]/..]
cd $root

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------
set passed 0
set failed 0

proc result {name good figure limit {remark ""}} {
  set word [expr {$good ? "PASS" : "FAIL"}]
  puts [string trimright [format "%s %-30s %-12s %-14s %s" $word $name $figure $limit $remark]]
  if {$good} {
    incr ::passed
  } else {
    incr ::failed
  }
}

proc note {name text} {
  puts [format "INFO %-30s %s" $name $text]
}

proc finish {} {
  puts "$::passed passed, $::failed failed, run time [expr {[clock seconds] - $::started}] s"
  exit [expr {$::failed > 0 || $::passed == 0}]
}

# Runs one check, whose body returns {good figure limit remark}. An error in
# the body is a failure of that check.
proc check {name body} {
  if {[catch {uplevel 1 $body} outcome]} {
    result $name 0 - - "cannot run: [lindex [split $outcome \n] 0]"
    return
  }
  result $name {*}$outcome
}

# Runs one step of loading. A step that cannot run stops the whole run,
# because every later step needs it.
proc require {name body} {
  if {[catch {uplevel 1 $body} outcome]} {
    result $name 0 - - "cannot run: [lindex [split $outcome \n] 0]"
    finish
  }
  return $outcome
}

# Returns what the body prints. OpenSTA's with_output_to_variable would hide
# an error of the body, so this one passes it on.
proc captured {body} {
  sta::redirect_string_begin
  set status [catch {uplevel 1 $body} outcome]
  set text [sta::redirect_string_end]
  if {$status == 1} {
    error $outcome
  }
  return $text
}

# Every line that a tool prints while reading is either expected or a failure
proc unexpected {messages pattern} {
  set lines {}
  foreach line [split $messages \n] {
    if {[string trim $line] eq "" || [regexp $pattern $line]} continue
    lappend lines [string trim $line]
  }
  return $lines
}

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

proc ps {seconds} {
  format %.1f [expr {$seconds * 1e12}]
}

# ----------------------------------------------------------------------------
# Settings
# ----------------------------------------------------------------------------
set corner      [setting FLAT_CORNER SS]
set mode        [setting FLAT_MODE func]
set estimate    [setting ESTIMATE 0]
set top_netlist [setting FLAT_TOP_NETLIST build/nxr_ring/final.v]
set top_spef    [setting FLAT_TOP_SPEF build/nxr_ring/final.spef]
set hop_netlist [setting FLAT_HOP_NETLIST build/nxr_hop/final.v]
set hop_views   [setting FLAT_HOP_VIEWS build/nxr_hop/views]
set sdc         [setting FLAT_SDC constraints/nxr_ring.$mode.sdc]
set hop_count   [setting FLAT_HOPS 8]
set work        [setting FLAT_WORK build/checks/flat/$check.$corner.$mode]

sta::set_thread_count [setting FLAT_THREADS 3]

require setting.corner {
  if {![dict exists {SS slow FF fast} $corner]} {
    error "FLAT_CORNER is $corner, not SS or FF"
  }
}
set role     [dict get {SS slow FF fast} $corner]
set hop_spef $hop_views/nxr_hop_$role.spef

note run "$check, corner $corner, mode $mode, work folder $work"

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------
# Inputs are copied first, because the flow may rewrite them during the run.
set missing 0
foreach {label path} [list netlist.top $top_netlist netlist.hop $hop_netlist \
                           parasitics.hop $hop_spef constraints $sdc] {
  if {![file isfile $path]} {
    result input.$label 0 - - "no file $path"
    incr missing
  }
}
set top_spef_found [file isfile $top_spef]
if {!$top_spef_found && !$estimate} {
  result input.parasitics.top 0 - - "no file $top_spef (ESTIMATE=1 times the top without it)"
  incr missing
}
if {$missing} {
  finish
}

require input.copy {
  file mkdir $work
  file copy -force $top_netlist $work/top.v
  file copy -force $hop_netlist $work/hop.v
  file copy -force $hop_spef    $work/hop.spef
  if {$top_spef_found} {
    file copy -force $top_spef $work/top.spef
  }
}

# ----------------------------------------------------------------------------
# Liberty of the corner
# ----------------------------------------------------------------------------
# OpenSTA passes no rising edge through an ICG whose SE or ENA is held at 1,
# which in shift mode would leave every gated register without its clock.
# The copies of the sequential libraries drop that condition from the
# clock-to-GCLK arcs, so the gate passes the clock whatever its enables.
set libraries [require liberty.platform {
  if {![info exists ::env(FLOW_HOME)]} {
    error "FLOW_HOME is not set"
  }
  set libraries $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
}]
set gate_condition {when : "(ENA) + (!ENA * SE)";}

require liberty.read {
  suppress_msg 1212
  foreach flavour {LVT RVT SLVT} {
    set sequential asap7sc7p5t_SEQ_${flavour}_${corner}_nldm_220123.lib
    set source [open $libraries/$sequential]
    set text   [read $source]
    close $source
    set conditions [regexp -all -- "***=$gate_condition" $text]
    if {!$conditions} {
      error "$sequential holds no clock gate condition to drop"
    }
    set copy [open $work/$sequential w]
    puts -nonewline $copy [string map [list $gate_condition {}] $text]
    close $copy

    read_liberty $libraries/asap7sc7p5t_AO_${flavour}_${corner}_nldm_211120.lib.gz
    read_liberty $libraries/asap7sc7p5t_INVBUF_${flavour}_${corner}_nldm_220122.lib.gz
    read_liberty $libraries/asap7sc7p5t_OA_${flavour}_${corner}_nldm_211120.lib.gz
    read_liberty $work/$sequential
    read_liberty $libraries/asap7sc7p5t_SIMPLE_${flavour}_${corner}_nldm_211120.lib.gz
  }
  # The SRAM has a typical view only, which every corner takes
  read_liberty $libraries/fakeram_256x64.lib
}

# ----------------------------------------------------------------------------
# Netlists
# ----------------------------------------------------------------------------
# Physical cells (fill, decap, taps) have no Liberty and become empty boxes.
# Any other cell without a view is a failure.
require netlist.read {
  set messages [captured {
    read_verilog $work/top.v
    read_verilog $work/hop.v
    link_design nxr_ring
  }]
  set lines [unexpected $messages {^Warning 198: .* module (FILLER|DECAP|TAPCELL)\S* not found}]
  if {[llength $lines]} {
    error "[llength $lines] messages, first: [lindex $lines 0]"
  }
}

set hops [require netlist.hops {
  lsort -dictionary [lmap instance [get_cells -quiet -filter "ref_name == nxr_hop" *] { get_full_name $instance }]
}]
result netlist.hops [expr {[llength $hops] == $hop_count}] [llength $hops] "= $hop_count" [join $hops " "]
if {![llength $hops]} {
  finish
}

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------
# The top's SPEF and one copy of the hop's for each instance
require parasitics.read {
  set messages [captured {
    if {$top_spef_found} {
      read_spef $work/top.spef
    }
    foreach hop $hops {
      read_spef -path $hop $work/hop.spef
    }
  }]
  set lines [unexpected $messages {^$}]
  if {[llength $lines]} {
    error "[llength $lines] messages, first: [lindex $lines 0]"
  }
}
if {$top_spef_found} {
  result parasitics.read 1 [expr {[llength $hops] + 1}] files "top and [llength $hops] hop copies"
} else {
  result parasitics.top 0 none - "estimate: no $top_spef, so top nets carry pin capacitance only (ESTIMATE=1)"
}

# A driver that reaches no load (an unused input port, an open clock load
# cell) needs no parasitics. Up to ten driven nets may lack them, and each
# one is named. Without the top's SPEF, drivers of top nets and of nets that
# cross the top are counted apart.
set unannotated_limit 10

proc has_loads {pin} {
  foreach vertex [$pin vertices] {
    set edges [$vertex out_edge_iterator]
    while {[$edges has_next]} {
      if {[[$edges next] role] eq "wire"} {
        $edges finish
        return 1
      }
    }
    $edges finish
  }
  return 0
}

check parasitics.annotation {
  set text [captured { report_parasitic_annotation -report_unannotated }]
  set counts  {}
  set driven  {}
  set open    0
  set top_net 0
  foreach line [split $text \n] {
    if {[string trim $line] eq ""} continue
    if {[regexp {^Found (\d+) (partially )?unannotated drivers\.$} $line -> count partial]} {
      lappend counts $count
      continue
    }
    # A partly annotated driver is followed by its loads that lack parasitics
    if {[regexp {^  \S} $line]} continue
    if {![regexp {^ (\S.*)$} $line -> name]} {
      error "unparsed line: $line"
    }
    set name [string map {\\ {}} $name]
    set pin [get_pins -quiet [list $name]]
    if {$pin eq ""} {
      set port [get_ports -quiet [list $name]]
      if {$port ne ""} {
        set pin [sta::get_port_pin_error pin $port]
      }
    }
    if {$pin eq ""} {
      error "unannotated driver $name is not in the netlist"
    }
    if {![has_loads $pin]} {
      incr open
    } elseif {!$::top_spef_found && ($partial ne "" || [lindex [split $name /] 0] ni $::hops)} {
      incr top_net
    } else {
      lappend driven $name
    }
  }
  if {[llength $counts] != 2} {
    error "report_parasitic_annotation gave [llength $counts] counts, not 2"
  }
  foreach name [lrange $driven 0 19] {
    note parasitics.unannotated $name
  }
  set remark "$open without load"
  if {!$::top_spef_found} {
    append remark ", $top_net drivers on top nets left out (no top SPEF)"
  }
  list [expr {[llength $driven] <= $::unannotated_limit}] [llength $driven] "<= $::unannotated_limit" $remark
}

# ----------------------------------------------------------------------------
# Constraints of the mode
# ----------------------------------------------------------------------------
# The SDC is read as written, with the tree built, so that clocks are
# propagated and port budgets count from the registers' mean arrival. The
# mean is taken over the flat registers, hops included, where sign-off of the
# top sees the hop through its timing view.
set ::clock_tree_built 1
require constraints.read {
  set messages [captured { uplevel #0 [list source $sdc] }]
  set lines [unexpected $messages {^$}]
  if {[llength $lines]} {
    error "[llength $lines] messages, first: [lindex $lines 0]"
  }
}

# The SRAM has a typical view only. The hop's own constraints derate it by
# 10%, and the top's do not, since the top sees it only through the hop's
# view, so the flat run adds that derate here.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x64]
set_timing_derate -late  -cell_delay 1.10 [get_lib_cells */fakeram_256x64]

set_propagated_clock [all_clocks]
set_operating_conditions -analysis_type on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1
result constraints.read 1 [llength [all_clocks]] clocks $sdc

# ----------------------------------------------------------------------------
# Register clock arrivals
# ----------------------------------------------------------------------------
# Returns {pin partition late early} in ps for every register clock pin of
# the clock, SRAMs included. A pin is in the partition of its hop, or else in
# the top's unit that its flattened name begins with (u_east_turnaround).
proc register_arrivals {clock_name} {
  set clock [sta::find_clock $clock_name]
  set found {}
  foreach edge {rise fall} {
    set edge_time [expr {[$clock time $edge] * 1e12}]
    foreach pin [all_registers -${edge}_clock $clock_name -clock_pins] {
      set name  [get_full_name $pin]
      set late  [get_property $pin arrival_max_$edge]
      set early [get_property $pin arrival_min_$edge]
      if {![string is double -strict $late] || ![string is double -strict $early] ||
          abs($late) > 1e9 || abs($early) > 1e9} {
        error "$name has no $edge arrival of $clock_name"
      }
      set head [lindex [split $name /] 0]
      if {$head in $::hops} {
        set partition $head
      } elseif {![regexp {^(u_[A-Za-z0-9_]+)\.} $name -> partition]} {
        set partition top
      }
      lappend found [list $name $partition [expr {$late - $edge_time}] [expr {$early - $edge_time}]]
    }
  }
  if {![llength $found]} {
    error "no register is clocked by $clock_name"
  }
  return $found
}
