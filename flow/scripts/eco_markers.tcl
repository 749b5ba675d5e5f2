# ----------------------------------------------------------------------------
# eco_markers.tcl   Nets and supply landings at a routed database's markers
# ----------------------------------------------------------------------------
# eco_markers BLOCK REPORT PREFIX reads a detailed-route marker report
# (route_drc.rpt) and returns the signal nets that its markers name, supplies
# left out. A marker between a signal wire and a supply's via landing came
# back after every round of the trunk rebuild: the M3 spacing marker between
# net9343 and a VSS stack at (36.18, 145.82) in the west turnaround (run
# record "trunk rebuild"). The landing, that is the supply's vias on the
# marker's layer within 0.1 um of the marker, gets a keep-out (a routing
# obstruction) 50 nm larger on every side, so that the rerouted net keeps
# away from it. The route session (top_eco_route.tcl) takes every keep-out
# off again once it has routed. The count of keep-outs is left in
# ::eco_markers_keepouts. A report that can't be read, or a supply marker
# with no landing of that supply near it, stops the session.
proc eco_markers {block path prefix} {
  set report [open $path]
  set text [read $report]
  close $report

  set marked {}
  foreach {- sources} [regexp -all -inline -line {^\s*srcs:(.*)$} $text] {
    foreach item [regexp -all -inline {\S+} $sources] {
      if {[regexp {^net:(.*)$} $item -> name] && $name ni {VDD VSS} && $name ni $marked} {
        lappend marked $name
      }
    }
  }
  set violations [regexp -all -line {^violation type} $text]
  puts "$prefix: $violations markers in $path, [llength $marked] nets with router markers: $marked"

  set keepouts 0
  set tech  [ord::get_db_tech]
  set units [$block getDbUnitsPerMicron]
  set pattern {violation type:[^\n]*\n\s*srcs:([^\n]*)\n\s*bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)}
  set parsed [expr {[llength [regexp -all -inline $pattern $text]] / 7}]
  if {$parsed != $violations} {
    error "$prefix: $violations markers in $path, but only $parsed of them parsed"
  }
  foreach {- sources x0 y0 x1 y1 layer_name} [regexp -all -inline $pattern $text] {
    foreach supply {VDD VSS} {
      if {"net:$supply" ni [regexp -all -inline {\S+} $sources]} continue
      set reach [expr {round(0.1 * $units)}]
      set mx0 [expr {round($x0 * $units) - $reach}]
      set my0 [expr {round($y0 * $units) - $reach}]
      set mx1 [expr {round($x1 * $units) + $reach}]
      set my1 [expr {round($y1 * $units) + $reach}]
      set landing {}
      foreach swire [[$block findNet $supply] getSWires] {
        foreach box [$swire getWires] {
          if {![$box isVia]} continue
          if {[$box xMax] < $mx0 || [$box xMin] > $mx1 || [$box yMax] < $my0 || [$box yMin] > $my1} continue
          set via [$box getTechVia]
          if {$via eq "NULL"} {
            set via [$box getBlockVia]
          }
          if {$layer_name ni [list [[$via getTopLayer] getName] [[$via getBottomLayer] getName]]} continue
          if {![llength $landing]} {
            set landing [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
          } else {
            lassign $landing lx0 ly0 lx1 ly1
            set landing [list [expr {min($lx0, [$box xMin])}] [expr {min($ly0, [$box yMin])}] \
                              [expr {max($lx1, [$box xMax])}] [expr {max($ly1, [$box yMax])}]]
          }
        }
      }
      if {![llength $landing]} {
        error "$prefix: marker on $layer_name at ($x0, $y0) names $supply, but no $supply via on $layer_name is within 0.1 um"
      }
      lassign $landing lx0 ly0 lx1 ly1
      set bloat [expr {round(0.05 * $units)}]
      odb::dbObstruction_create $block [$tech findLayer $layer_name] \
        [expr {$lx0 - $bloat}] [expr {$ly0 - $bloat}] [expr {$lx1 + $bloat}] [expr {$ly1 + $bloat}]
      incr keepouts
      puts [format "%s: %s keep-out over the %s landing at (%.3f, %.3f) - (%.3f, %.3f)" $prefix $layer_name $supply \
        [expr {$lx0 / double($units)}] [expr {$ly0 / double($units)}] [expr {$lx1 / double($units)}] [expr {$ly1 / double($units)}]]
    }
  }
  puts "$prefix: $keepouts keep-outs over supply landings at markers"
  set ::eco_markers_keepouts $keepouts
  return $marked
}
