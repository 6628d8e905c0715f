# Utilization and clock tree report

set stage $::env(CLOCK_REPORT_STAGE)
if {$stage ni {floorplan placed routed}} {
    puts "clock_report: FAIL stage '$stage' is not floorplan, placed or routed"
    exit 1
}
set target_utilization 54.0
set utilization_tolerance 0.5
set failures 0

# Read the kit, the slow corner and the layout
suppress_message STA 1212
foreach lef $::env(CLOCK_REPORT_LEF) {
    read_lef $lef
}
foreach liberty $::env(CLOCK_REPORT_LIBERTY) {
    read_liberty $liberty
}
read_def $::env(CLOCK_REPORT_DEF)
puts "clock_report: $stage layout $::env(CLOCK_REPORT_DEF)"

# Sum the areas by kind of instance
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set areas [dict create logic 0.0 tap 0.0 macro 0.0 filler 0.0]
set counts [dict create logic 0 tap 0 macro 0 filler 0]
set db [ord::get_db]
foreach inst [$block getInsts] {
    set master [$inst getMaster]

    # Count a plain flop at its scan twin's area, because the outline was sized for the swap that follows the floorplan
    if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [$master getName] -> drive vt]} {
        set twin [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
        if {$twin ne "NULL"} {
            set master $twin
        }
    }
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    set type [$master getType]
    if {$type eq "BLOCK"} {
        set kind macro
    } elseif {$type eq "CORE_WELLTAP"} {
        set kind tap
    } elseif {$type eq "CORE_SPACER" || [string match DECAP* [$master getName]]} {
        set kind filler
    } else {
        set kind logic
    }
    dict set areas $kind [expr {[dict get $areas $kind] + $area}]
    dict incr counts $kind
}

# Report utilization: logic cells and macros over the core, as the outline was sized, and with taps added
set utilization [expr {100.0 * ([dict get $areas logic] + [dict get $areas macro]) / $core_area}]
set with_taps [expr {100.0 * ([dict get $areas logic] + [dict get $areas macro] + [dict get $areas tap]) / $core_area}]
puts [format "clock_report: core %.1f um2, %d logic cells %.1f um2, %d macros %.1f um2, %d taps %.1f um2, %d fill and decap" \
    $core_area [dict get $counts logic] [dict get $areas logic] [dict get $counts macro] [dict get $areas macro] \
    [dict get $counts tap] [dict get $areas tap] [dict get $counts filler]]
if {$stage eq "floorplan"} {
    set verdict [expr {abs($utilization - $target_utilization) <= $utilization_tolerance ? "PASS" : "FAIL"}]
    if {$verdict eq "FAIL"} {
        incr failures
    }
    puts [format "clock_report: utilization %.2f%% (%.2f%% with taps) against %.0f%% +- %.1f: %s" \
        $utilization $with_taps $target_utilization $utilization_tolerance $verdict]
} else {
    puts [format "clock_report: utilization %.2f%% (%.2f%% with taps)" $utilization $with_taps]
}

# Time the clock tree with propagated clocks and the functional constraints
if {$stage ne "floorplan"} {
    read_sdc $::env(CLOCK_REPORT_SDC)
    set_propagated_clock [all_clocks]
    if {$stage eq "routed"} {
        set routed 0
        foreach net [$block getNets] {
            if {[$net getWire] ne "NULL"} {
                incr routed
            }
        }
        puts "clock_report: $routed of [llength [$block getNets]] nets have routed wires"
        if {$routed == 0} {
            puts "clock_report: FAIL the routed layout has no wires"
            exit 1
        }
        define_process_corner -ext_model_index 0 slow
        extract_parasitics -ext_model_file $::env(CLOCK_REPORT_RCX)
    } else {
        source $::env(CLOCK_REPORT_RC)
        estimate_parasitics -placement
    }

    # Capture the reports of all clocks: this timer's report_clock_skew fails when given -clocks
    sta::redirect_string_begin
    report_clock_latency -digits 2
    set latency_report [sta::redirect_string_end]
    sta::redirect_string_begin
    report_clock_skew -setup -digits 2
    set setup_report [sta::redirect_string_end]
    sta::redirect_string_begin
    report_clock_skew -hold -digits 2
    set hold_report [sta::redirect_string_end]

    # Read insertion delay and spread of each clock at its rising edge
    foreach clock {clk hclk} {
        set found [regexp "Clock $clock\nrise -> rise\n\\s+min\\s+max\n\\s*\\S+\\s+\\S+ source latency\n\\s*(\\S+)\\s+network latency \[^\n\]*\n\\s*(\\S+)\\s+network latency \[^\n\]*\n-+\n\\s*\\S+\\s+\\S+ latency\n\\s*(\\S+) skew" \
            $latency_report -> earliest latest spread]
        if {!$found} {
            puts "clock_report: FAIL no latency of $clock in the timer's report"
            incr failures
            continue
        }
        if {![regexp "Clock $clock\n.*?\n\\s*(\\S+) setup skew" $setup_report -> setup_skew]} {
            puts "clock_report: FAIL no setup skew of $clock in the timer's report"
            incr failures
            continue
        }
        if {![regexp "Clock $clock\n.*?\n\\s*(\\S+) hold skew" $hold_report -> hold_skew]} {
            puts "clock_report: FAIL no hold skew of $clock in the timer's report"
            incr failures
            continue
        }
        puts [format "clock_report: %s insertion delay %.1f to %.1f ps, spread %.1f ps" $clock $earliest $latest $spread]
        puts [format "clock_report: %s worst related skew %.1f ps setup, %.1f ps hold, uncertainty and CRPR included" \
            $clock $setup_skew $hold_skew]
    }
}

if {$failures} {
    puts "clock_report: FAIL"
    exit 1
}
if {$stage eq "floorplan"} {
    puts "clock_report: PASS"
} else {
    puts "clock_report: done, no target at the $stage stage"
}
exit 0
