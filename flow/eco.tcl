# ARE timing ECO on the routed database

source $::env(FLOW_DIR)/load.tcl
read_db $::env(RESULTS_DIR)/5_2_route.odb
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
spare_slack_for_area $::env(SPARE_SLACK_FOR_AREA)
source $platform/setRC.tcl
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]

# Time the routed wires at both corners
extract_for_timing $platform/rcx_patterns.rules
foreach corner $::env(FLOW_CORNERS) {
    puts "eco: before, $corner setup [worst_slack -max -corner $corner] hold [worst_slack -min -corner $corner]"
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $::env(REPORTS_DIR)/6_eco_before_limits.rpt

# Hold the routed cells in place, so that only new and resized cells move
set routed_cells {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
        lappend routed_cells [$inst getName]
    }
}
remove_fillers

# Repair limits, setup at the slow corner and hold at both with the delay cells allowed, on the routed parasitics
# The hold margin is half the clock tree stage's, since extracted wires leave less to guess.
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN)
unset_dont_use $::env(HOLD_DELAY_CELLS)
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN)
set_dont_use $::env(HOLD_DELAY_CELLS)
foreach name $routed_cells {
    set inst [$block findInst $name]
    if {$inst ne "NULL" && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
    }
}
detailed_placement
foreach name $routed_cells {
    set inst [$block findInst $name]
    if {$inst ne "NULL" && [$inst getPlacementStatus] eq "LOCKED"} {
        $inst setPlacementStatus PLACED
    }
}

# Route what the repair changed, then fill again
global_route -end_incremental
detailed_route -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
    -output_drc $::env(REPORTS_DIR)/6_eco_drc.rpt -verbose 1
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# Save the stage
write_db $::env(RESULTS_DIR)/6_eco.odb
write_def $::env(RESULTS_DIR)/6_eco.def

# Report timing after the ECO
extract_for_timing $platform/rcx_patterns.rules
foreach corner $::env(FLOW_CORNERS) {
    puts "eco: after, $corner setup [worst_slack -max -corner $corner] hold [worst_slack -min -corner $corner]"
}
report_tns
report_check_types -max_slew -max_capacitance -max_fanout -violators > $::env(REPORTS_DIR)/6_eco_limits.rpt
report_checks -path_delay max -corner slow -fields {cap fanout} -digits 1 > $::env(REPORTS_DIR)/6_eco_paths.rpt
report_checks -path_delay min -corner fast -digits 1 >> $::env(REPORTS_DIR)/6_eco_paths.rpt
