# Layout tool hooks

# Extract the routed wires and hand them straight to the timer
# laypnr's extract_parasitics -for_timing does both; OpenROAD would need write_spef and read_spef after it.
proc extract_for_timing {rules} {
    extract_parasitics -for_timing -ext_model_file $rules
}

# Bound the clock tree's skew, which laypnr's tree builder otherwise spends on timing
proc clock_tree_bounds {skew} {
    return [list -max_skew $skew]
}

# Let timing-driven placement and setup repair give the slack beyond their target back for area and power
# laypnr stores set_opt_config -spend_slack in the design; OpenROAD has no such setting and would leave it out.
proc spare_slack_for_area {enable} {
    if {$enable} {
        set_opt_config -spend_slack 1
    }
}
