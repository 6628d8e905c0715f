# ARE detailed routing

source $::env(FLOW_DIR)/load.tcl
read_db $::env(RESULTS_DIR)/5_1_global_route.odb
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
source $platform/setRC.tcl
set_propagated_clock [all_clocks]

# Repair antennas on the global routes
repair_antennas
check_antennas

# Route signals on M2 to M7
detailed_route -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
    -output_drc $::env(REPORTS_DIR)/5_2_route_drc.rpt -verbose 1

# Fill the rows, keeping the taps
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# Save the stage
write_db $::env(RESULTS_DIR)/5_2_route.odb
write_def $::env(RESULTS_DIR)/5_2_route.def

# Report timing on extracted parasitics at both corners
extract_for_timing $platform/rcx_patterns.rules
foreach corner $::env(FLOW_CORNERS) {
    puts "route: $corner setup [worst_slack -max -corner $corner] hold [worst_slack -min -corner $corner]"
}
report_tns
report_checks -path_delay max -fields {cap fanout} -digits 1 > $::env(REPORTS_DIR)/5_2_route_paths.rpt
report_checks -path_delay min -corner fast -digits 1 >> $::env(REPORTS_DIR)/5_2_route_paths.rpt
