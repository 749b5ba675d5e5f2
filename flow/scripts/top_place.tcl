# ----------------------------------------------------------------------------
# top_place.tcl   Placement of the top's own cells
# ----------------------------------------------------------------------------

set level nxr_ring
source [file dirname [info script]]/common_setup.tcl
source [file dirname [info script]]/top_setup.tcl

read_db $build/pdn.odb
prepare_design

# The platform gives M8 and M9 no resistance, which stops the power grid
# analysis (PSM-0021), so they get the extraction rules' values.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

read_sdc_checked $root/constraints/nxr_ring.func.sdc

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Port buffers
# ----------------------------------------------------------------------------
# Each cluster port gets its own buffer in the north band, and the AHB, TAP
# and scan ports theirs at the west end or the south edge. buffer_ports
# passes over the inputs held by case analysis, so those get one by hand,
# with names given because insert_buffer crashes while making its own.
buffer_ports -inputs -outputs -buffer_cell BUFx2_ASAP7_75t_L
foreach name {scan_en test_mode} {
  set port [$block findBTerm $name]
  insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -net [get_nets [[$port getNet] getName]] \
    -location [lmap value [lrange [$port getFirstPinLocation] 1 2] {ord::dbu_to_microns $value}] \
    -buffer_name ${name}_port_buffer -net_name ${name}_buffered
}

# Scan enable and test mode are left free from here to the report, as in the
# hop. Held by the functional case analysis, their nets are constant, and
# repair_design passed over them: the third top route left scan enable as
# one unbuffered net of 6,191 pins, with a slew of up to 570 ns.
unset_case_analysis [get_ports {scan_en test_mode}]

# ----------------------------------------------------------------------------
# Global placement
# ----------------------------------------------------------------------------
# The top's cells fill about a tenth of the free area, so the target density
# only sets how closely they gather at their pins. 0.55 leaves room there for
# the clock tree and the hold buffers of later stages.
# The top routes signals on M1 to M7; M8 and M9 carry power only.
set_routing_layers -signal M2-M7 -clock M4-M7

global_placement -density 0.55 -timing_driven

source [file dirname [info script]]/top_scan_chains.tcl

# ----------------------------------------------------------------------------
# Electrical repair and legalization
# ----------------------------------------------------------------------------
estimate_parasitics -placement
repair_design

global_connect
detailed_placement
optimize_mirroring
check_placement -verbose

# ----------------------------------------------------------------------------
# Checks and report
# ----------------------------------------------------------------------------
set_case_analysis 0 [get_ports {scan_en test_mode}]
check_macros
check_supplies
check_constraints

estimate_parasitics -placement
report_stage $build/place.rpt
report_timing $build/place_timing.rpt

write_db $build/place.odb

# The shift constraints must name only what exists, like the functional ones.
read_sdc_checked $root/constraints/nxr_ring.shift.sdc
