# ----------------------------------------------------------------------------
# top_pdn.tcl   Bump-fed power grid of the top
# ----------------------------------------------------------------------------

set level nxr_ring
source [file dirname [info script]]/common_setup.tcl
source [file dirname [info script]]/top_setup.tcl

read_db $build/scan.odb

set block [ord::get_db_block]

# The platform gives M8 and M9 no resistance, which stops the power grid
# analysis (PSM-0021), so they get the extraction rules' values.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Strap positions
# ----------------------------------------------------------------------------
# One M7 pair stands at the middle of every channel, and the pattern repeats
# fourteen times per hop pitch, so the short rows of each channel are fed at
# their middle and every hop gets a pair every 6.0 um over its M6 pins. Sixteen
# would bring the pitch under pdngen's least for these widths at LANES = 7.
set hops {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "nxr_hop"} {
    lappend hops [list [ord::dbu_to_microns [[$inst getBBox] xMin]] [ord::dbu_to_microns [[$inst getBBox] xMax]]]
  }
}
set hops      [lsort -real -index 0 $hops]
set hop_pitch [expr {[lindex $hops 1 0] - [lindex $hops 0 0]}]
set channel_middle [expr {([lindex $hops 0 1] + [lindex $hops 1 0]) / 2}]

# pdngen measures a strap's offset to its centre, from the core's corner, and
# each pair starts with VDD.
set core_x [ord::dbu_to_microns [[$block getCoreArea] xMin]]
set core_y [ord::dbu_to_microns [[$block getCoreArea] yMin]]

set m7_width   0.544
# The pitch is kept to 4 nm steps so that half of it, less the width, stays
# on the manufacturing grid.
set m7_pitch   [expr {0.004 * floor($hop_pitch / 14 / 0.004)}]
set m7_spacing [expr {$m7_pitch / 2 - $m7_width}]
set m7_offset  [expr {fmod($channel_middle - $m7_pitch / 4 - $core_x, $m7_pitch)}]

# M9 pairs repeat eight times per bump pitch. Each bump column sits midway
# between a VDD and a VSS strap, so a bump of either net lands on two or three
# straps of its own net.
set first_bump [lindex [bump_sites] 0]
set m9_width   1.6
set m9_pitch   6.25
set m9_spacing [expr {$m9_pitch / 2 - $m9_width}]
set m9_offset  [expr {fmod([lindex $first_bump 1] - $m9_pitch / 4 - $core_x, $m9_pitch)}]

set m8_width   1.6
set m8_pitch   6.25
set m8_spacing [expr {$m8_pitch / 2 - $m8_width}]
set m8_offset  [expr {fmod([lindex $first_bump 2] - $m8_pitch / 4 - $core_y, $m8_pitch)}]

# ----------------------------------------------------------------------------
# Standard cell and mesh grid
# ----------------------------------------------------------------------------
define_pdn_grid -name top -voltage_domains CORE -pins M9 -starts_with POWER

# The rails are on M1 and M2, joined along their length, as in the hop and
# the platform's own grid. With M1 rails alone, each stack from a rail to an
# M7 strap began with a row of seven V1 cuts on a short M2 bar that ends 2 nm
# past its outer cuts; in the third top route all 75 V1.S.3 markers (V1
# corner spacing without an M2 end cap) lay at those outer cuts, beside the
# cells' own V1.
add_pdn_stripe -grid top -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M7 -width $m7_width -spacing $m7_spacing -pitch $m7_pitch -offset $m7_offset
add_pdn_stripe -grid top -layer M8 -width $m8_width -spacing $m8_spacing -pitch $m8_pitch -offset $m8_offset
add_pdn_stripe -grid top -layer M9 -width $m9_width -spacing $m9_spacing -pitch $m9_pitch -offset $m9_offset

add_pdn_connect -grid top -layers {M7 M8}

# pdngen's V6 cuts stand 34 nm apart where the rules want 45, so the cuts of
# the stacks from the rails, like those of the hop connections below, are
# spread to 0.078 um. Its default V8 arrays fail the GDS wire check, so the
# V8 cuts are spread to 0.114 um.
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M7} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# ----------------------------------------------------------------------------
# Hop grid
# ----------------------------------------------------------------------------
# The hops bring their supply up as M6 pins, which the M7 straps above them
# join.
define_pdn_grid -name hops -macro -cells nxr_hop -voltage_domains CORE -halo {0 0 0 0}
add_pdn_connect -grid hops -layers {M6 M7} -cut_pitch 0.078

pdngen

# ----------------------------------------------------------------------------
# Checks and report
# ----------------------------------------------------------------------------
check_supplies

set report [open $build/pdn.rpt w]
foreach {layer width pitch offset} [list M7 $m7_width $m7_pitch $m7_offset M8 $m8_width $m8_pitch $m8_offset M9 $m9_width $m9_pitch $m9_offset] {
  puts $report [format "%-6s width %.3f um  pair pitch %.3f um  offset %.3f um" $layer $width $pitch $offset]
}
puts $report [format "bumps  %d at 50 um" [llength [bump_sites]]]
close $report

write_db $build/pdn.odb
