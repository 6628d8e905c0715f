# ARE final database

source $::env(FLOW_DIR)/load.tcl
read_db $::env(RESULTS_DIR)/7_vt.odb
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
source $platform/setRC.tcl
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# Check placement and wiring before anything is written
check_placement -verbose
drt::check_drc -output_file $::env(REPORTS_DIR)/8_final_drc.rpt
check_antennas

# Write the database, the DEF and the netlist without fill and taps
set physical {}
foreach master [lsort -unique [lmap inst [$block getInsts] {[$inst getMaster] getName}]] {
    if {[regexp {^(TAPCELL|FILLER|DECAP)} $master]} {
        lappend physical $master
    }
}
write_db $::env(FINAL_DIR)/are.odb
write_def $::env(FINAL_DIR)/are.def
write_verilog -remove_cells $physical $::env(FINAL_DIR)/are.v

# Report the design's figures
set cells 0
set area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] && ![regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
        incr cells
        set area [expr {$area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    }
}
set die [$block getDieArea]
puts [format "final: %d cells, %.0f um2 of cells, die %.2f x %.2f um" $cells $area \
    [ord::dbu_to_microns [$die dx]] [ord::dbu_to_microns [$die dy]]]
extract_for_timing $platform/rcx_patterns.rules
foreach corner $::env(FLOW_CORNERS) {
    puts "final: $corner setup [worst_slack -max -corner $corner] hold [worst_slack -min -corner $corner]"
}
