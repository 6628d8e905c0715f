# ARE clock tree

source $::env(FLOW_DIR)/load.tcl
read_db $::env(RESULTS_DIR)/3_place.odb
read_sdc $::env(FLOW_SDC)
source $platform/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)

# Estimate clock wires on M5, where the tree's upper levels run
set_wire_rc -clock -layer M5

# Build both trees from their west-edge pins
clock_tree_synthesis -root_buf $::env(CTS_ROOT_BUFFER) -buf_list $::env(CTS_BUFFERS) -sink_clustering_enable \
    -sink_clustering_size $::env(CTS_CLUSTER_SIZE) -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER)
set_propagated_clock [all_clocks]

# Read the constraints again with the tree built, so that the port budgets count from the registers' mean clock arrival
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]

# Repair setup at the slow corner and hold at both, then legalize
estimate_parasitics -placement
repair_timing -setup
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
detailed_placement
check_placement -verbose

# Save the stage
write_db $::env(RESULTS_DIR)/4_cts.odb
write_def $::env(RESULTS_DIR)/4_cts.def

# Report timing behind the tree
estimate_parasitics -placement
report_clock_skew > $::env(REPORTS_DIR)/4_cts_skew.rpt
report_checks -path_delay max -fields {cap fanout} -digits 1 > $::env(REPORTS_DIR)/4_cts_paths.rpt
report_checks -path_delay min -digits 1 >> $::env(REPORTS_DIR)/4_cts_paths.rpt
foreach corner $::env(FLOW_CORNERS) {
    puts "cts: $corner setup [worst_slack -max -corner $corner] hold [worst_slack -min -corner $corner]"
}
report_tns
