# ----------------------------------------------------------------------------
# top_views.tcl   Hand-off views of the routed top, one corner
# ----------------------------------------------------------------------------

# As for the hop, each corner (SS, TT or FF) is written by a session of its
# own, with the hop view of that corner only.
set level   nxr_ring
set corners [list $::env(TOP_CORNER)]
source [file dirname [info script]]/common_setup.tcl
source [file dirname [info script]]/top_setup.tcl

# The hand-off database: the route stage's, unless NXR_FINAL names another
# (without its extension), such as the ECO stage's eco/final.
set final [expr {[info exists ::env(NXR_FINAL)] ? $::env(NXR_FINAL) : "$build/final"}]
read_db $final.odb
prepare_design

set role  [dict get {SS slow TT typical FF fast} [lindex $corners 0]]
set views $build/views
file mkdir $views

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------
read_spef $final.spef

# ----------------------------------------------------------------------------
# Constraints of the views
# ----------------------------------------------------------------------------
# No driving cell and no derate, as in the hop's views. Scan enable and test
# mode stay free, so the view holds the arcs of both modes.
create_clock -name ring_clk -period   937.5 [get_ports ring_clk]
create_clock -name fab_clk  -period  2500.0 [get_ports fab_clk]
create_clock -name tap_tck  -period 10000.0 [get_ports tap_tck]
set_clock_groups -asynchronous -group ring_clk -group fab_clk -group tap_tck
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]
set_load 10 [all_outputs]

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------
write_timing_model -library_name nxr_ring_$role -cell_name nxr_ring $views/nxr_ring_$role.lib

if {$role eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/nxr_ring.lef
  foreach mode {func shift} {
    file copy -force $root/constraints/nxr_ring.$mode.sdc $views/nxr_ring.$mode.sdc
  }
  file copy -force $final.spef $views/nxr_ring.spef
  file copy -force $final.v    $views/nxr_ring.v
}
