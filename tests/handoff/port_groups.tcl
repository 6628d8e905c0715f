# Worst slack at each port group

# Read the views named by the caller, then the constraints, keeping what reading them printed
proc read_views {} {
    foreach lef $::env(CHECK_LEF) {
        read_lef $lef
    }
    foreach liberty $::env(CHECK_LIBERTY) {
        read_liberty $liberty
    }
    read_verilog $::env(CHECK_NETLIST)
    link_design $::env(CHECK_TOP)
    if {[info exists ::env(CHECK_SPEF)]} {
        read_spef $::env(CHECK_SPEF)
    }
}

proc read_constraints {sdc} {
    puts "check: reading $sdc"
    with_output_to_variable text { read_sdc $sdc }
    set warnings 0
    foreach line [split $text "\n"] {
        if {[regexp -nocase {warning} $line]} {
            puts "check: sdc warning: $line"
            incr warnings
        }
    }
    puts "check: $warnings warnings reading $sdc"
}

# Print the worst setup (max) and hold (min) slack of the paths from (-from) or to (-to) the ports, with the
# common-path credit of each worst path, in picoseconds, as "check: KIND NAME DIRECTION CHECK ..."
proc report_worst {kind name direction option ports} {
    foreach check {max min} {
        set worst ""
        foreach end [find_timing_paths $option $ports -path_delay $check -group_path_count 1] {
            if {$worst eq "" || [$end slack] < [$worst slack]} {
                set worst $end
            }
        }
        if {$worst eq ""} {
            puts "check: $kind $name $direction $check none"
        } else {
            puts [format "check: %s %s %s %s slack %.3f crpr %.3f from %s to %s" $kind $name $direction $check \
                [expr {[$worst slack] * 1e12}] [expr {[$worst crpr] * 1e12}] \
                [get_full_name [get_property $worst startpoint]] [get_full_name [get_property $worst endpoint]]]
        }
    }
}

# Print the worst slack of the paths from each group's inputs and to its outputs
proc report_port_groups {} {
    dict for {group names} $::env(CHECK_GROUPS) {
        set ports [get_ports $names]
        foreach direction {in out} {
            set side [expr {$direction eq "in" ? "input" : "output"}]
            set selected [get_ports -quiet -filter "direction == $side" $ports]
            if {[llength $selected] > 0} {
                report_worst group $group $direction [expr {$direction eq "in" ? "-from" : "-to"}] $selected
            }
        }
    }
}

# Print the worst slack of each port's paths
# A budget against a register is credited with the common path of that register's clock and the path's own launch
# or capture clock, which differs from port to port of a group.
proc report_port_credits {} {
    dict for {group names} $::env(CHECK_GROUPS) {
        foreach port [get_ports $names] {
            set direction [expr {[get_property $port direction] eq "input" ? "in" : "out"}]
            report_worst port [get_full_name $port] $direction [expr {$direction eq "in" ? "-from" : "-to"}] $port
        }
    }
}
