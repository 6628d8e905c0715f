# ARE worst paths at SS for the path classes

source $::env(FLOW_DIR)/load.tcl
read_db $::env(PATHS_DB)
set stage $::env(PATHS_STAGE)
if {$stage ne "placed"} {
    set ::clock_tree_built 1
}
read_sdc constraints/are_$::env(PATHS_MODE).sdc
source $platform/setRC.tcl

# Time placed cells with estimated wires and ideal clocks, later stages with their clock tree
if {$stage eq "placed"} {
    estimate_parasitics -placement
} elseif {$stage eq "cts"} {
    set_propagated_clock [all_clocks]
    estimate_parasitics -placement
} else {
    set_propagated_clock [all_clocks]
    extract_for_timing $platform/rcx_patterns.rules
}

# List the worst endpoints of the core clock, then the paths from out_ready
set report $::env(PATHS_REPORT)
report_checks -path_delay max -corner slow -to [get_clocks clk] -group_path_count $::env(PATHS_COUNT) \
    -endpoint_path_count 1 -format summary > $report
report_checks -path_delay max -corner slow -through [get_pins *.u_ram/rd_out*] -group_path_count 20 \
    -endpoint_path_count 1 -format summary > $report.sram_read
report_checks -path_delay max -corner slow -from [get_ports out_ready] -group_path_count 20 \
    -endpoint_path_count 1 -format summary > $report.out_ready
report_checks -path_delay max -corner slow -from [get_ports out_ready] -fields {cap slew fanout} -digits 1 \
    >> $report.out_ready
report_checks -path_delay max -corner slow -from [get_ports out_ready] -to [get_pins u_egress.*/ENA] \
    -fields {cap slew fanout} -digits 1 -format full_clock_expanded >> $report.out_ready
puts "paths: [worst_slack -max -corner slow] ps worst setup at SS, $stage"
