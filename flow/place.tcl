# ARE placement repair and legalization

source $::env(FLOW_DIR)/load.tcl
read_db $::env(RESULTS_DIR)/3_2_scan_stitch.odb
read_sdc $::env(FLOW_SDC)
spare_slack_for_area $::env(SPARE_SLACK_FOR_AREA)
source $platform/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)

# Drop the placement regions, which have drawn the bank and control cells into their channels
# Buffers that repair adds join no region, and legalizing pushed them out of the channels, by up to 190 um.
set block [ord::get_db_block]
foreach region [$block getRegions] {
    foreach group [$region getGroups] {
        odb::dbGroup_destroy $group
    }
    odb::dbRegion_destroy $region
}

# Put a buffer on each port, so that no port drives or loads logic directly
buffer_ports -buffer_cell $::env(PORT_BUFFER)

# Repair slew, load and fanout, which builds the scan enable and reset trees
estimate_parasitics -placement
repair_design

# Repair setup under ideal clocks
repair_timing -setup

# Move the reset synchronizer beside the in_ready register, then legalize
# The in_ready pin is that register gated by the synchronized reset, so the two launch the pin's arcs. Sharing a
# clock leaf, they share their clock path, and the pin's timing model, which carries no common-path credit, then
# matches the block whichever of them launches its worst path.
set ready_register [lmap inst [$block getInsts] {
    if {[string match {u_ingress.ready_pin*} [$inst getName]]} { set inst } else { continue }
}]
set synchronizer [lmap inst [$block getInsts] {
    if {[string match {u_reset_sync.*} [$inst getName]]} { set inst } else { continue }
}]
if {[llength $ready_register] != 1 || [llength $synchronizer] != 2} {
    error "place: no single in_ready register and two reset synchronizer stages"
}
set anchor [[lindex $ready_register 0] getLocation]
foreach inst $synchronizer {
    $inst setLocation {*}$anchor
}
puts "place: reset synchronizer moved to the in_ready register at $anchor"
detailed_placement
check_placement -verbose

# Save the stage
write_db $::env(RESULTS_DIR)/3_place.odb
write_def $::env(RESULTS_DIR)/3_place.def

# Report placed timing under ideal clocks: worst paths, the ingress, the SRAM read and each adder stage
estimate_parasitics -placement
set report $::env(REPORTS_DIR)/3_place_paths.rpt
report_checks -path_delay max -group_path_count 20 -format end > $::env(REPORTS_DIR)/3_place_endpoints.rpt
report_checks -path_delay max -fields {cap fanout} -digits 1 > $report
report_checks -path_delay max -from [get_ports in_*] -fields {cap fanout} -digits 1 >> $report
report_checks -path_delay max -from [get_cells -filter "ref_name == $::env(MACRO_MASTER)" *] -digits 1 >> $report
report_checks -path_delay max -to [get_pins u_adder.g_lane*.u_fadd.align_*/D] -digits 1 >> $report
report_checks -path_delay max -to [get_pins u_adder.g_lane*.u_fadd.add_*/D] -digits 1 >> $report
report_checks -path_delay max -to [get_pins u_adder.result*/D] -digits 1 >> $report
report_checks -path_delay max -to [get_ports out_*] -digits 1 >> $report
report_checks -path_delay min -digits 1 > $::env(REPORTS_DIR)/3_place_hold.rpt
report_worst_slack -max
report_worst_slack -min
report_tns
