# ----------------------------------------------------------------------------
# hop_views.tcl   Hand-off views of the routed hop, one corner
# ----------------------------------------------------------------------------

# A session with several corners gives every view the slow corner's clock to
# output, so each corner (SS, TT or FF) is written by a session of its own.
set level   nxr_hop
set corners [list $::env(HOP_CORNER)]
source [file dirname [info script]]/common_setup.tcl

read_db $build/final.odb
prepare_design

set role  [dict get {SS slow TT typical FF fast} [lindex $corners 0]]
set views $build/views
file mkdir $views

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------
# ASAP7 has one set of extraction rules, so the corners share the wiring and
# differ in their cells.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $views/nxr_hop_$role.spef
read_spef  $views/nxr_hop_$role.spef

# ----------------------------------------------------------------------------
# Constraints of the views
# ----------------------------------------------------------------------------
# No driving cell on any port: write_timing_model would count its delay into
# every arc of the clock port. No derate either, since the top derates the
# hop's arcs with its own cells. Scan enable stays free, so the view holds the
# arcs of both modes and the top chooses the mode.
create_clock -name ring_clk -period 937.5 [get_ports ring_clk]
set_propagated_clock [get_clocks ring_clk]
set_clock_latency -source 0 [get_clocks ring_clk]
set_load 10 [all_outputs]

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------
write_timing_model -library_name nxr_hop_$role -cell_name nxr_hop $views/nxr_hop_$role.lib

if {$role eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/nxr_hop.lef
  write_verilog $build/final.v
  foreach mode {func shift} {
    file copy -force $root/constraints/nxr_hop.$mode.sdc $views/nxr_hop.$mode.sdc
  }
}

# Clock latency, skew and the worst clock pin slew of this corner, and the
# first and last late arrival at a register's clock pin, which the top's tree
# stage and clock rounds take as the hop's latency (report_clock_latency's
# first figure is an early one)
set worst 0.0
set first 1e9
set last  -1e9
foreach pin [all_registers -clock_pins] {
  set worst [expr {max($worst, [get_property $pin slew_max])}]
  set arrival [get_property $pin arrival_max_rise]
  set first [expr {min($first, $arrival)}]
  set last  [expr {max($last, $arrival)}]
}
set report [open $views/nxr_hop_${role}_clock.rpt w]
puts $report [format "%-22s %.1f ps" worst_clock_pin_slew $worst]
puts $report [format "%-22s %.1f %.1f ps" late_clock_arrival $first $last]
close $report
tee -file $views/nxr_hop_${role}_clock.rpt -append -quiet {report_clock_latency -digits 1}
tee -file $views/nxr_hop_${role}_clock.rpt -append -quiet {report_clock_skew -digits 1}
