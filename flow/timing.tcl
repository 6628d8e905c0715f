# ARE routed timing of one mode

source $::env(FLOW_DIR)/load.tcl
read_db $::env(FINAL_DIR)/are.odb
set mode $::env(TIMING_MODE)
set ::clock_tree_built 1
read_sdc constraints/are_$mode.sdc
source $platform/setRC.tcl
set_propagated_clock [all_clocks]

# Extract the routed wires and report both corners
extract_for_timing $platform/rcx_patterns.rules
set report $::env(REPORTS_DIR)/9_timing_$mode.rpt
report_checks -path_delay max -corner slow -group_path_count 5 -fields {cap slew fanout} -digits 1 > $report
report_checks -path_delay min -corner slow -group_path_count 5 -digits 1 >> $report
report_checks -path_delay min -corner fast -group_path_count 5 -digits 1 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
foreach corner $::env(FLOW_CORNERS) {
    puts [format "timing: %s %s setup %.1f ps, tns %.1f ps, hold %.1f ps" $mode $corner \
        [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] [worst_slack -min -corner $corner]]
}
