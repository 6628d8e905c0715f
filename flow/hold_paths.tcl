# ARE hold paths of the routed layout, split into their terms
#
# Reads one corner (FLOW_CORNERS), the final database (HOLD_DB), its parasitics (HOLD_SPEF, else extracted) and the mode's
# constraints (HOLD_MODE), and for each group of endpoints given in HOLD_GROUPS ({name mode pattern} ...) reports the
# minimum-delay path of up to HOLD_SAMPLES pins that hold buffers serve, with these terms: launch clock arrival at the
# launching register (or the input delay at a port), its clock-to-output, the data delay without the hold buffers,
# the hold buffers' count and delay, the capture clock arrival, the library hold time, the uncertainty, the clock
# reconvergence pessimism removal, and the slack with and without the hold buffers. Every group also gets its pin
# count, the pins that hold buffers serve, and the mean of each term. The per-pin lines start with 'path:', the
# means with 'mean:'.

source $::env(FLOW_DIR)/load.tcl
read_db $::env(HOLD_DB)
set ::clock_tree_built 1
read_sdc constraints/are_$::env(HOLD_MODE).sdc
source $platform/setRC.tcl
set_propagated_clock [all_clocks]
if {[info exists ::env(HOLD_SPEF)] && $::env(HOLD_SPEF) ne ""} {
    read_spef $::env(HOLD_SPEF)
} else {
    extract_for_timing $platform/rcx_patterns.rules
}
set block [ord::get_db_block]
set samples [expr {[info exists ::env(HOLD_SAMPLES)] ? $::env(HOLD_SAMPLES) : 20}]

proc sum_of {sums term} {
    return [expr {[dict exists $sums $term] ? [dict get $sums $term] : 0}]
}

# Hold buffers upstream of a pin: follow the driver through buffers and inverters, counting those named hold*
proc hold_chain {pin} {
    set count 0
    set net [$pin getNet]
    while {$net ne "NULL"} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            break
        }
        set inst [$driver getInst]
        if {![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]] || [$inst findITerm A] eq "NULL"} {
            break
        }
        if {[string match hold* [$inst getName]]} {
            incr count
        }
        set net [[$inst findITerm A] getNet]
    }
    return $count
}

# Split the full clock report of one path into its terms
proc path_terms {pin} {
    sta::with_output_to_variable text {
        report_checks -path_delay min -to $pin -format full_clock_expanded -digits 2
    }
    set section launch
    set terms [dict create launch_clock 0 clock_to_output 0 data 0 hold_buffers 0 hold_delay 0 capture_clock 0 \
        library_hold 0 uncertainty 0 crpr 0 slack 0 input_delay 0 start "" kind register]
    set previous 0
    set launched 0
    set external 0
    foreach line [split $text \n] {
        if {[regexp {^\s*(-?[0-9.]+)\s+data arrival time} $line -> time]} {
            set section capture
            set previous 0
            continue
        }
        if {[regexp {^Startpoint: (\S+)} $line -> start]} {
            dict set terms start $start
        }
        if {$section eq "launch"} {
            if {[regexp {^\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+[v^]?\s*(\S+) \((\S+)\)} $line -> delay time point cell]} {
                if {[regexp {/CLK$} $point] && !$launched} {
                    dict set terms launch_clock $time
                } elseif {[regexp {/(QN|Q)$} $point] && !$launched} {
                    dict set terms clock_to_output $delay
                    set launched 1
                } elseif {$cell eq "in" && $external} {
                    dict set terms kind port
                    set launched 1
                } elseif {$launched} {
                    if {[string match hold* $point]} {
                        dict incr terms hold_buffers [expr {[string match */Y $point] ? 1 : 0}]
                        dict set terms hold_delay [expr {[dict get $terms hold_delay] + $delay}]
                    } else {
                        dict set terms data [expr {[dict get $terms data] + $delay}]
                    }
                }
            } elseif {[regexp {^\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+[v^]?\s*input external delay} $line -> delay time]} {
                dict set terms input_delay $delay
                set external 1
            }
        } else {
            if {[regexp {^\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+clock uncertainty} $line -> delay time]} {
                dict set terms uncertainty $delay
            } elseif {[regexp {^\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+clock reconvergence pessimism} $line -> delay time]} {
                dict set terms crpr $delay
            } elseif {[regexp {^\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+library hold time} $line -> delay time]} {
                dict set terms library_hold $delay
            } elseif {[regexp {^\s*(-?[0-9.]+)\s+slack} $line -> slack]} {
                dict set terms slack $slack
            } elseif {[regexp {^\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+[v^]?\s*(\S+) \((\S+)\)} $line -> delay time point cell]} {
                if {[dict get $terms library_hold] == 0 && [dict get $terms uncertainty] == 0} {
                    dict set terms capture_clock $time
                }
            }
        }
    }
    if {[dict get $terms slack] == 0 && ![regexp {slack} $text]} {
        error "hold_paths: no path to [get_full_name $pin]"
    }
    return $terms
}

set names {launch_clock input_delay clock_to_output data hold_buffers hold_delay capture_clock library_hold uncertainty \
    crpr slack}
foreach {group mode pattern} $::env(HOLD_GROUPS) {
    if {$mode ne $::env(HOLD_MODE)} {
        continue
    }
    set pins [get_pins -quiet $pattern]
    if {![llength $pins]} {
        error "hold_paths: group $group names no pin ($pattern)"
    }
    set served {}
    set buffers 0
    foreach pin $pins {
        set iterm [$block findITerm [get_full_name $pin]]
        if {$iterm eq "NULL"} {
            continue
        }
        set count [hold_chain $iterm]
        if {$count > 0} {
            lappend served [list $count [get_full_name $pin]]
            incr buffers $count
        }
    }
    puts [format "group: %s mode %s pins %d served %d hold buffers %d" $group $mode [llength $pins] [llength $served] $buffers]
    # Spread the sample over the served pins, most buffers first
    set served [lsort -integer -decreasing -index 0 $served]
    set step [expr {max(1, [llength $served] / $samples)}]
    set sums [dict create]
    set taken 0
    for {set index 0} {$index < [llength $served] && $taken < $samples} {incr index $step} {
        set name [lindex $served $index 1]
        set terms [path_terms [get_pins $name]]
        set line [format "path: %s %s from %s (%s)" $group $name [dict get $terms start] [dict get $terms kind]]
        foreach term $names {
            append line [format " %s %.1f" $term [dict get $terms $term]]
            dict set sums $term [expr {[sum_of $sums $term] + [dict get $terms $term]}]
        }
        set without [expr {[dict get $terms slack] - [dict get $terms hold_delay]}]
        dict set sums slack_without [expr {[sum_of $sums slack_without] + $without}]
        puts [format "%s slack_without %.1f" $line $without]
        incr taken
    }
    if {$taken} {
        set line "mean: $group of $taken"
        foreach term [concat $names slack_without] {
            append line [format " %s %.1f" $term [expr {[dict get $sums $term] / $taken}]]
        }
        puts $line
    }
}
