# ----------------------------------------------------------------------------
# trunk_guides.tcl   Global-route guides of the trunk moved up to M6 and M7
# ----------------------------------------------------------------------------
# Sourced by the route stage and by the ECO rounds' routes. Global route puts
# the trunk on M4 (top_route.tcl says why); these guides keep it on M6, whose
# wire has about 0.6 of M4's resistance at the minimum width, and on M7,
# where it takes 0.16 um.

# The trunk's guides are moved up: each run of two or more gcells goes to M6
# if it is horizontal and to M7 if vertical, one gcell wider on either side
# so that the router can choose a track between the landings or the straps.
# Every gcell where the global route changed layer, or where a pin is, gets
# guides on the layers up to M7, so that the router can stack a via there.
# The buffers' pins are on M1 and the hops' clock pins on M5.
proc trunk_guides_up {net} {
  set tech  [ord::get_db_tech]
  set block [ord::get_db_block]
  set die   [$block getDieArea]
  set layer_order {M1 M2 M3 M4 M5 M6 M7}
  set gcell [lindex [[$block getGCellGrid] getGridX] 1]
  set boxes [dict create]
  foreach guide [$net getGuides] {
    set layer [[$guide getLayer] getName]
    set box   [$guide getBox]
    set xl [$box xMin]; set yl [$box yMin]; set xh [$box xMax]; set yh [$box yMax]
    set single [expr {$xh - $xl <= 1.5 * $gcell && $yh - $yl <= 1.5 * $gcell}]
    if {$single || $layer in {M6 M7}} {
      # A pin or a change of layer: the stack from this layer to M7.
      set first [lsearch $layer_order $layer]
      foreach up [lrange $layer_order $first end] {
        dict set boxes "$up $xl $yl $xh $yh" 1
      }
    } elseif {[[$guide getLayer] getDirection] eq "HORIZONTAL"} {
      set yl [expr {max([$die yMin], $yl - $gcell)}]
      set yh [expr {min([$die yMax], $yh + $gcell)}]
      dict set boxes "M6 $xl $yl $xh $yh" 1
    } else {
      set xl [expr {max([$die xMin], $xl - $gcell)}]
      set xh [expr {min([$die xMax], $xh + $gcell)}]
      dict set boxes "M7 $xl $yl $xh $yh" 1
    }
  }
  foreach guide [$net getGuides] {
    odb::dbGuide_destroy $guide
  }
  foreach key [dict keys $boxes] {
    lassign $key layer xl yl xh yh
    set tech_layer [$tech findLayer $layer]
    odb::dbGuide_create $net $tech_layer $tech_layer [odb::new_Rect $xl $yl $xh $yh] 0
  }
  return [dict size $boxes]
}

# A trunk net is driven by a trunk buffer (trunk_*, the tree stage's names),
# other than the delay buffers that the tree stage puts in front of tap 7
# and the other taps (trunk_tap_N_delay_K), which stay on the lower layers.
proc trunk_net {net} {
  if {[$net getSigType] ne "CLOCK" && [$net getSigType] ne "SIGNAL"} {
    return 0
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set name [[$iterm getInst] getName]
      return [expr {[string match trunk_* $name] && ![string match *_delay_* $name]}]
    }
  }
  return 0
}
