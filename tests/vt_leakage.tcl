# Leakage of one netlist at one corner

# Read every Liberty file given, then the netlist
puts "leakage: corner $::env(LEAKAGE_CORNER), netlist $::env(LEAKAGE_NETLIST)"
foreach liberty $::env(LEAKAGE_LIBERTY) {
    read_liberty $liberty
}
read_verilog $::env(LEAKAGE_NETLIST)
link_design $::env(LEAKAGE_TOP)

# Name each master that has no Liberty cell, so that the caller can refuse a logic cell without leakage data
set masters {}
foreach cell [get_cells *] {
    dict set masters [get_property $cell ref_name] 1
}
foreach master [lsort [dict keys $masters]] {
    if {[llength [get_lib_cells -quiet */$master]] == 0} {
        puts "leakage: no liberty for $master"
    }
}
puts "leakage: [llength [get_cells *]] instances of [dict size $masters] masters"

report_power -digits 6
puts "leakage: done"
