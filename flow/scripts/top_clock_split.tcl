# ----------------------------------------------------------------------------
# top_clock_split.tcl   Far registers of a clock leaf moved to a copy of it
# ----------------------------------------------------------------------------
# Sign-off's clock check allows at most 60 ps of slew at a register's clock
# pin at the typical corner on this kit. The tree stage clusters a gate's
# registers with the gate's leaf buffer, and a cluster can reach across the
# row: in the sign-off of the run record "branch lift" the leaf buffer of the
# control pipe's row 7 gate, at x 643.6 um, drove twelve registers at x 655
# to 673 um and three at x 560 um, whose clock pins saw 98.2 ps at SS and
# 93.5 ps at TT.
#
# split_far_loads gives such a leaf a copy of itself for its far registers:
# on every clock net whose register clock pins see more than the limit at SS
# (the design's SS slews lie about 5% above its TT ones, so the test at SS is
# the stricter), a copy of the driving buffer, fed from the buffer's own
# input net, takes the loads that lie further from the buffer than half its
# furthest load, and stands at their centre. The copy then comes about as
# early as the buffer did before, and the buffer's own loads a little
# earlier, with less wire behind them. A net driven by anything but a buffer,
# or whose loads all lie far, is listed and left: sign-off then fails on it.
#
# Needs the design timed at SS with its extraction, the odb block in $block
# and its units in $units. Returns the report lines; the new buffers are
# PLACED at their loads' centre, for the caller's legalization.

proc split_far_loads {limit_ps} {
  global block units
  # The database keeps the netlist's escapes (row_hop\[21\]), which the
  # timer's names leave out.
  set by_name {}
  foreach inst [$block getInsts] {
    dict set by_name [string map {\\ ""} [$inst getName]] $inst
  }
  set nets {}
  set worst {}
  foreach pin [all_registers -clock_pins] {
    set parts [split [get_full_name $pin] /]
    set inst_name [join [lrange $parts 0 end-1] /]
    if {![dict exists $by_name $inst_name]} {
      error "split: no instance $inst_name in the database"
    }
    set inst [dict get $by_name $inst_name]
    # A hop's registers belong to the hop's own tree
    if {![[$inst getMaster] isCore]} continue
    set slew [get_property $pin slew_max]
    if {![string is double -strict $slew]} {
      error "split: [get_full_name $pin] has no slew"
    }
    # Reported in the library's time unit: ps on this kit
    if {$slew <= $limit_ps} continue
    set net [[$inst findITerm [lindex $parts end]] getNet]
    dict lappend nets [$net getName] [get_full_name $pin]
    if {![dict exists $worst [$net getName]] || $slew > [dict get $worst [$net getName]]} {
      dict set worst [$net getName] $slew
    }
  }

  set lines {}
  set split 0
  set moved 0
  dict for {name pins} $nets {
    set net [$block findNet $name]
    set driver ""
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } else {
        lappend loads $iterm
      }
    }
    set label [format "%s (%d pins over, worst %.1f ps at SS)" $name [llength $pins] [dict get $worst $name]]
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
      lappend lines "eco clock: split: $label is not driven by a buffer and is left"
      continue
    }
    lassign [$driver getLocation] dx dy
    set reach 0.0
    set distances {}
    foreach iterm $loads {
      lassign [[$iterm getInst] getLocation] x y
      set distance [expr {hypot($x - $dx, $y - $dy) / double($units)}]
      lappend distances $distance
      set reach [expr {max($reach, $distance)}]
    }
    set far {}
    foreach iterm $loads distance $distances {
      if {$distance > $reach / 2.0} {
        lappend far $iterm
      }
    }
    if {[llength $far] == [llength $loads]} {
      lappend lines "eco clock: split: $label has every load beyond half its reach and is left"
      continue
    }
    set sum_x 0
    set sum_y 0
    foreach iterm $far {
      lassign [[$iterm getInst] getLocation] x y
      incr sum_x $x
      incr sum_y $y
    }
    set input [[$driver findITerm A] getNet]
    set copy_name [$driver getName]_split
    while {[$block findInst $copy_name] ne "NULL"} {
      append copy_name _
    }
    set copy [odb::dbInst_create $block [$driver getMaster] $copy_name]
    set copy_net [odb::dbNet_create $block ${copy_name}_clk]
    $copy_net setSigType CLOCK
    set held [$input isDoNotTouch]
    $input setDoNotTouch 0
    [$copy findITerm A] connect $input
    $input setDoNotTouch $held
    [$copy findITerm Y] connect $copy_net
    set held [$net isDoNotTouch]
    $net setDoNotTouch 0
    foreach iterm $far {
      set load_held [[$iterm getInst] isDoNotTouch]
      [$iterm getInst] setDoNotTouch 0
      $iterm disconnect
      $iterm connect $copy_net
      [$iterm getInst] setDoNotTouch $load_held
    }
    $net setDoNotTouch $held
    $copy setLocation [expr {$sum_x / [llength $far]}] [expr {$sum_y / [llength $far]}]
    $copy setPlacementStatus PLACED
    incr split
    incr moved [llength $far]
    lappend lines [format "eco clock: split: %s, %d of %d loads beyond %.1f um moved to %s" \
      $label [llength $far] [llength $loads] [expr {$reach / 2.0}] $copy_name]
  }
  lappend lines [format "eco clock: %d clock nets over %.0f ps at SS, %d split, %d loads moved" \
    [dict size $nets] $limit_ps $split $moved]
  return $lines
}
