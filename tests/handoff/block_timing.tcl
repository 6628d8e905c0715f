# Block timing from its netlist, parasitics and constraints

source [file join [file dirname [info script]] port_groups.tcl]
read_views
set ::clock_tree_built 1
read_constraints $::env(CHECK_SDC)
set_propagated_clock [all_clocks]

# Read the wires again, since the constraints' loads came after them
read_spef $::env(CHECK_SPEF)
report_port_groups
if {$::env(CHECK_REFERENCES) ne ""} {
    report_port_credits
}

# Report the clock arrival at each register that a budget counts from
foreach pin $::env(CHECK_REFERENCES) {
    with_output_to_variable text { report_arrival -digits 4 [get_pins $pin] }
    foreach {match clock early late} [regexp -all -inline {\((\S+) \^\) r ([-0-9.]+):([-0-9.]+)} $text] {
        puts "check: reference $pin clock $clock early $early late $late"
    }
}
puts "check: done"
