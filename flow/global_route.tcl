# ARE global routing

source $::env(FLOW_DIR)/load.tcl
read_db $::env(RESULTS_DIR)/4_cts.odb
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
source $platform/setRC.tcl
set_propagated_clock [all_clocks]

# Route signals on M2 to M7 and clocks on M4 to M7
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock M4-$::env(MAX_ROUTING_LAYER)

# Keep back a quarter of each layer's tracks for pin access and detailed routing
foreach {layers adjustment} $::env(ROUTE_ADJUSTMENTS) {
    set_global_routing_layer_adjustment $layers $adjustment
}
global_route -congestion_report_file $::env(REPORTS_DIR)/5_1_congestion.rpt -verbose

# Count the nets that cross each macro on M6, the only horizontal signal layer over it
set block [ord::get_db_block]
set m6 [[[ord::get_db] getTech] findLayer M6]
set pitch [$m6 getPitch]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    set crossing 0
    foreach net [$block getNets] {
        foreach guide [$net getGuides] {
            set shape [$guide getBox]
            if {[$guide getLayer] eq $m6 && [$shape xMin] <= [$box xMin] && [$shape xMax] >= [$box xMax] &&
                [$shape yMin] < [$box yMax] && [$shape yMax] > [$box yMin]} {
                incr crossing
                break
            }
        }
    }
    set tracks [expr {[$box dy] / $pitch}]
    puts [format "route: %s crossed by %d nets on M6, %.0f%% of its %d tracks" [$inst getName] $crossing \
        [expr {100.0 * $crossing / $tracks}] $tracks]
}

# Save the stage
write_db $::env(RESULTS_DIR)/5_1_global_route.odb

# Report timing on the global routes
estimate_parasitics -global_routing
report_checks -path_delay max -fields {cap fanout} -digits 1 > $::env(REPORTS_DIR)/5_1_global_route_paths.rpt
foreach corner $::env(FLOW_CORNERS) {
    puts "route: $corner setup [worst_slack -max -corner $corner] hold [worst_slack -min -corner $corner]"
}
report_tns
