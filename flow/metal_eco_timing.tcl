# ARE crossing path into the read data, before or after the metal ECO

source $::env(FLOW_DIR)/load.tcl
read_db $::env(METAL_ECO_TIMING_DB)
set mode $::env(TIMING_MODE)
set label $::env(METAL_ECO_TIMING_LABEL)
set ::clock_tree_built 1
read_sdc constraints/are_$mode.sdc
source $platform/setRC.tcl
set_propagated_clock [all_clocks]

# Extract the routed wires and time the word register into the read data at SS
extract_for_timing $platform/rcx_patterns.rules
set from [get_cells {u_cdc.access_word*}]
set to [get_cells {u_regs.access_rdata*}]
set report $::env(METAL_ECO_TIMING_REPORT)
report_checks -path_delay max -corner slow -from $from -to $to -fields {cap slew fanout} -digits 1 > $report
set paths [find_timing_paths -path_delay max -corner slow -from $from -to $to]
if {[llength $paths] == 0} {
    puts "eco: $mode $label crossing access_word to access_rdata: no timed path"
} else {
    set path [lindex $paths 0]
    puts [format "eco: %s %s crossing access_word to access_rdata: setup slack %.1f ps to %s" $mode $label \
        [get_property $path slack] [get_full_name [get_property $path endpoint]]]
}
set setup [lindex [find_timing_paths -path_delay max -corner slow -to $to] 0]
set hold [lindex [find_timing_paths -path_delay min -corner slow -to $to] 0]
puts [format "eco: %s %s every path to access_rdata: setup slack %.1f ps, hold slack %.1f ps" $mode $label \
    [get_property $setup slack] [get_property $hold slack]]
puts [format "eco: %s %s block: setup %.1f ps, hold %.1f ps" $mode $label [worst_slack -max -corner slow] \
    [worst_slack -min -corner slow]]
