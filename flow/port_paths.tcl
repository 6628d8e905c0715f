# ARE port paths in the layout flow's session

source $::env(FLOW_DIR)/load.tcl
read_db $::env(FINAL_DIR)/are.odb
set ::clock_tree_built 1
read_sdc constraints/are_func.sdc
source $platform/setRC.tcl
set_propagated_clock [all_clocks]
extract_for_timing $platform/rcx_patterns.rules

# Name the budgets' reference register of each clock, and the mean arrival at the registers at SS once extracted
puts "ports: corners $::env(FLOW_CORNERS), core reference [get_full_name [lindex $core_clock end]], fabric reference\
    [get_full_name [lindex $fabric_clock end]]"
foreach clock {clk hclk} {
    set found [::clock_arrival::sinks $clock]
    puts [format "ports: %s mean arrival at the slow corner %.1f ps over %d registers" $clock \
        [::clock_arrival::mean [dict get $found slow]] [dict size [dict get $found slow]]]
}

# Report the worst path of each port group at the slow corner
set report [open $::env(PORT_PATHS_REPORT) w]
close $report
foreach {label from to} {
    in_data {in_data*} {}
    in_control {in_valid in_flow* in_rank* in_beat*} {}
    out_ready {out_ready} {}
    out_data {} {out_data*}
    out_control {} {out_valid out_flow* out_beat* out_mask* in_ready}
} {
    set options [list -path_delay max -corner slow -digits 1]
    if {$from ne ""} {
        lappend options -from [get_ports $from]
    }
    if {$to ne ""} {
        lappend options -to [get_ports $to]
    }
    report_checks {*}$options >> $::env(PORT_PATHS_REPORT)
    set path [lindex [find_timing_paths {*}[lrange $options 0 3] {*}[lrange $options 6 end]] 0]
    puts [format "ports: %s worst setup %.1f ps, %s to %s" $label [get_property $path slack] \
        [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}
