# ----------------------------------------------------------------------------
# top_setup.tcl   Hop views and bump grid of the top
# ----------------------------------------------------------------------------

set hop_views [expr {[info exists ::env(NXR_HOP_VIEWS)] ? $::env(NXR_HOP_VIEWS) : "build/nxr_hop/views"}]
read_lef $hop_views/nxr_hop.lef
foreach corner $corners {
  set scope [expr {[llength $corners] > 1 ? [list -corner $corner] : {}}]
  read_liberty {*}$scope $hop_views/nxr_hop_[dict get {SS slow TT typical FF fast} $corner].lib
}

# ----------------------------------------------------------------------------
# Bumps
# ----------------------------------------------------------------------------
# Bump centres on a 50 um grid centred on the die, VDD and VSS alternating in
# both directions, as a list of {net x y}. The grid covers the whole outline:
# it has as many columns and rows as leave no edge more than half a pitch
# from the nearest bump. Rounded down, as in the third top route, the grid
# had 14 x 3 bumps and left 49 um without a bump along the south and north
# edges, where the trunk and its worst drop lie.
proc bump_sites {} {
  set die     [[ord::get_db_block] getDieArea]
  set width   [ord::dbu_to_microns [$die dx]]
  set height  [ord::dbu_to_microns [$die dy]]
  set pitch   50.0
  set columns [expr {int(ceil($width / $pitch - 1e-6))}]
  set rows    [expr {int(ceil($height / $pitch - 1e-6))}]
  set first_x [expr {($width - $pitch * ($columns - 1)) / 2}]
  set first_y [expr {($height - $pitch * ($rows - 1)) / 2}]
  set sites {}
  for {set row 0} {$row < $rows} {incr row} {
    for {set column 0} {$column < $columns} {incr column} {
      set net [expr {($row + $column) % 2 ? "VSS" : "VDD"}]
      lappend sites [list $net [expr {$first_x + $column * $pitch}] [expr {$first_y + $row * $pitch}]]
    }
  }
  return $sites
}
