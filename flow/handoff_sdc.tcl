# ARE stand-alone constraints of one mode at one corner

source $::env(FLOW_DIR)/load.tcl
read_db $::env(FINAL_DIR)/are.odb
set mode $::env(HANDOFF_MODE)
set corner $::env(HANDOFF_CORNER)
set out $::env(HANDOFF_DIR)
if {$::env(FLOW_CORNERS) ne $corner} {
    error "handoff: the constraints of $corner must be written and timed with that corner alone loaded"
}
set tag [dict get {slow ss typical tt fast ff} $corner]
set sdc [expr {$corner eq "slow" ? "$out/are_$mode.sdc" : "$out/are_${mode}_$tag.sdc"}]

# Annotate the routed wires of the corner before the budgets find their reference register
proc read_corner_spefs {out} {
    foreach corner $::env(FLOW_CORNERS) {
        read_spef -corner $corner $out/are_[dict get {slow ss typical tt fast ff} $corner].spef
    }
}
read_corner_spefs $out

# Write the constraints in a session of this corner alone
# The budgets count from the register at the mean clock arrival, which the constraints find among the corners
# loaded. Found at one corner alone, it is the register that sign-off's timing of that corner uses, so each corner
# gets constraints of its own.
set ::clock_tree_built 1
if {$::env(HANDOFF_SDC_STEP) eq "write"} {
    read_sdc constraints/are_$mode.sdc
    set_propagated_clock [all_clocks]

    # Write the constraints as applied, with each port budget a number against a named register clock pin
    # The written file needs neither the sign-off installation's sdc.tcl nor the procedures that the project's
    # constraints take from it.
    write_sdc -digits 4 $sdc
    puts "handoff: wrote $sdc, $mode at $corner, budgets against [get_full_name [lindex $core_clock end]] and\
        [get_full_name [lindex $fabric_clock end]]"
} else {
    # Time the corner with the written constraints, reading the wires again because their loads came after them
    read_sdc $sdc
    read_corner_spefs $out
    puts [format "handoff: slack %s %s setup %.1f ps, hold %.1f ps" $mode $corner \
        [worst_slack -max -corner $corner] [worst_slack -min -corner $corner]]
}
