# ARE hand-off views of one corner

source $::env(FLOW_DIR)/load.tcl
read_db $::env(FINAL_DIR)/are.odb
set corner $::env(HANDOFF_CORNER)
set tag [dict get {slow ss typical tt fast ff} $corner]

# Read the functional constraints without the ports' driving cell
set ::block_views 1
set ::clock_tree_built 1
read_sdc constraints/are_func.sdc
source $platform/setRC.tcl
set_propagated_clock [all_clocks]

# Extract the routed wires, write them and time with them
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(HANDOFF_DIR)/are_$tag.spef
read_spef $::env(HANDOFF_DIR)/are_$tag.spef
puts "handoff: $corner setup [worst_slack -max] hold [worst_slack -min]"

# Write the block's timing view, and its abstract once
write_timing_model -library_name are_$tag -corner $corner $::env(HANDOFF_DIR)/are_$tag.lib
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $::env(HANDOFF_DIR)/are.lef
}
