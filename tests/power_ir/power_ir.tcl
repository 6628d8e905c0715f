# Power and static IR drop

foreach name {LEF DEF LIBERTY SDC SPEF ACTIVITY RC RCX WORK MACRO MACRO_MW SOURCES VDD} {
    if {![info exists ::env(POWER_IR_$name)] || $::env(POWER_IR_$name) eq ""} {
        puts "power_ir: FAIL POWER_IR_$name is not set"
        exit 1
    }
}
foreach file [list {*}$::env(POWER_IR_LEF) $::env(POWER_IR_DEF) {*}$::env(POWER_IR_LIBERTY) $::env(POWER_IR_SDC) \
                  $::env(POWER_IR_SPEF) $::env(POWER_IR_ACTIVITY) $::env(POWER_IR_RC) $::env(POWER_IR_RCX)] {
    if {![file readable $file]} {
        puts "power_ir: FAIL missing input $file"
        exit 1
    }
}
set work $::env(POWER_IR_WORK)
set started [clock seconds]
proc elapsed {} {
    return "[expr {[clock seconds] - $::started}] s"
}

# Read the kit and the routed layout
suppress_message STA 1212
foreach lef $::env(POWER_IR_LEF) {
    read_lef $lef
}
read_def $::env(POWER_IR_DEF)
foreach liberty $::env(POWER_IR_LIBERTY) {
    read_liberty $liberty
}
puts "power_ir: layout and typical Liberty read ([elapsed])"
report_units

# Read the functional constraints as they stand after the clock tree
set ::clock_tree_built 1
read_sdc $::env(POWER_IR_SDC)
set_propagated_clock [all_clocks]

# Read the typical parasitics
# A SPEF of another layout names nets that this one lacks, or leaves loaded nets without parasitics. Only a driver
# whose net has no load may go without.
sta::redirect_string_begin
set spef_failed [catch {read_spef $::env(POWER_IR_SPEF)} spef_error]
set spef_messages [sta::redirect_string_end]
puts $spef_messages
set spef_misses [regexp -all -line {^\[?Warning|^\[WARNING} $spef_messages]
if {$spef_failed || $spef_misses > 0} {
    puts "power_ir: FAIL the parasitics do not match the layout: [expr {$spef_failed ? $spef_error : "$spef_misses warnings"}]"
    exit 1
}
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
    puts "power_ir: FAIL no count of drivers without parasitics"
    exit 1
}
set drivers {}
set listing 0
foreach line [split $annotation "\n"] {
    if {[regexp {^Found \d+ unannotated drivers} $line]} {
        set listing 1
    } elseif {[regexp {^Found} $line]} {
        set listing 0
    } elseif {$listing && [string trim $line] ne ""} {
        lappend drivers [string trim $line]
    }
}
if {[llength $drivers] != $unannotated} {
    puts "power_ir: FAIL $unannotated drivers without parasitics, [llength $drivers] listed"
    exit 1
}
set loaded 0
foreach driver $drivers {
    set pin [get_pins -quiet $driver]
    if {[llength $pin] == 1} {
        set net [get_nets -quiet -of_objects $pin]
        set loads [expr {[llength $net] == 1 ? [llength [get_pins -quiet -of_objects $net]] - 1 \
                             + [llength [get_ports -quiet -of_objects $net]] : 0}]
    } else {
        set loads 1
    }
    if {$loads > 0} {
        puts "power_ir: driver $driver has loads and no parasitics"
        incr loaded
    }
}
puts "power_ir: parasitics read, $unannotated drivers without them, $loaded of those with loads ([elapsed])"
if {$loaded > 0} {
    puts "power_ir: FAIL the parasitics do not cover the layout's loaded nets"
    exit 1
}

# Annotate the workload's activity, net by net
# The table holds each net's toggle rate and time high from the simulation. Every pin of a net gets the net's
# activity, which is exact here because the simulation had no delays.
set table [open $::env(POWER_IR_ACTIVITY)]
set nets_found 0
set nets_missing 0
set pins_annotated 0
set density_scale [sta::time_ui_sta 1.0]
while {[gets $table line] >= 0} {
    lassign [split $line "\t"] net_name density duty
    set net [get_nets -quiet $net_name]
    if {[llength $net] != 1} {
        incr nets_missing
        if {$nets_missing <= 5} {
            puts "power_ir: net $net_name of the activity table is not in the layout"
        }
        continue
    }
    incr nets_found
    set pins [get_pins -quiet -of_objects $net]
    if {[llength $pins] > 0} {
        set_power_activity -pins $pins -density [expr {$density * $density_scale}] -duty $duty
        incr pins_annotated [llength $pins]
    }
}
close $table

# Count the leaf pins that carry a signal, to see what the table left out
set pins_total 0
foreach net [get_nets *] {
    incr pins_total [llength [get_pins -quiet -of_objects $net]]
}
puts "power_ir: activity of $nets_found nets and $pins_annotated of $pins_total connected pins, $nets_missing nets not found ([elapsed])"

# Report power of the whole block and of the macros
set macros [get_cells -filter "ref_name == $::env(POWER_IR_MACRO)" *]
puts "power_ir: [llength $macros] instances of $::env(POWER_IR_MACRO)"
puts "power_ir: begin power report"
report_power -digits 6
puts "power_ir: end power report"
puts "power_ir: begin macro report"
report_power -instances $macros -digits 6
puts "power_ir: end macro report"
puts "power_ir: power reported ([elapsed])"

# Give the top layers their resistance from the extraction rules
# The kit's RC script stops at M7 and the technology LEF has no resistance, so M8 and M9 take the extraction
# rules' resistance at their drawn width, in the same units as the RC script (kohm per um).
source $::env(POWER_IR_RC)
set rules [open $::env(POWER_IR_RCX)]
set rules_text [read $rules]
close $rules
foreach level {8 9} {
    if {![regexp "Metal $level RESOVER 0\\s+DIST count \\d+ width (\\S+)\\s+\\S+ \\S+ \\S+ (\\S+)" $rules_text -> width resistance]} {
        puts "power_ir: FAIL no resistance of M$level in $::env(POWER_IR_RCX)"
        exit 1
    }
    set_layer_rc -layer M$level -resistance $resistance
    puts [format "power_ir: M%d resistance %.6g kohm/um at %.3f um, %.3f ohm per square" $level $resistance $width \
        [expr {$resistance * 1000.0 * $width}]]
}

# Add the specification's power of each macro to what its Liberty gives
set macro_watts [expr {$::env(POWER_IR_MACRO_MW) * 1.0e-3}]
set macro_count 0
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $::env(POWER_IR_MACRO)} {
        set_pdnsim_inst_power -inst [$inst getName] -power $macro_watts
        incr macro_count
    }
}
puts "power_ir: $::env(POWER_IR_MACRO_MW) mW added to each of $macro_count macros for the drop"

# Feed each rail at the ends of its top straps
# The block's supply pins are its M9 straps, which run from the south to the north edge of the die. The switch
# joins them at those ends, so each end is a source a strap wide.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    if {$net eq "NULL"} {
        puts "power_ir: FAIL no net $net_name in the layout"
        exit 1
    }
    if {$net_name eq "VDD"} {
        set volts $::env(POWER_IR_VDD)
    } else {
        set volts 0.0
    }

    # Collect the top straps of the net
    set straps {}
    foreach swire [$net getSWires] {
        foreach wire [$swire getWires] {
            if {[$wire isVia] || [[$wire getTechLayer] getName] ne "M9"} {
                continue
            }
            lappend straps [list [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]]
        }
    }
    if {[llength $straps] == 0} {
        puts "power_ir: FAIL $net_name has no M9 straps"
        exit 1
    }

    # Write one source at each chosen end of each strap
    set sources_file $work/$net_name.vsrc
    set sources [open $sources_file w]
    set count 0
    foreach strap [lsort -integer -index 0 $straps] {
        lassign $strap x_min y_min x_max y_max
        if {$y_min != [$die yMin] || $y_max != [$die yMax]} {
            puts [format "power_ir: FAIL %s strap at x %.3f um does not run the die's height" $net_name \
                [expr {($x_min + $x_max) / 2.0 / $dbu}]]
            exit 1
        }
        set x [expr {($x_min + $x_max) / 2.0 / $dbu}]
        set width [expr {double($x_max - $x_min) / $dbu}]
        foreach end $::env(POWER_IR_SOURCES) {
            switch -- $end {
                south {
                    set y [expr {double($y_min) / $dbu}]
                }
                north {
                    set y [expr {double($y_max) / $dbu}]
                }
                default {
                    puts "power_ir: FAIL unknown strap end '$end', expected south or north"
                    exit 1
                }
            }
            puts $sources [format "%.4f,%.4f,%.4f,%s" $x $y $width $volts]
            incr count
        }
    }
    close $sources
    puts "power_ir: $net_name fed at $count strap ends ($::env(POWER_IR_SOURCES)) of [llength $straps] M9 straps"

    # Solve the static drop
    puts "power_ir: begin drop report $net_name"
    analyze_power_grid -net $net_name -vsrc $sources_file -voltage_file $work/$net_name.voltage.csv \
        -error_file $work/$net_name.errors.rpt
    puts "power_ir: end drop report $net_name"
    puts "power_ir: $net_name solved ([elapsed])"
}

puts "power_ir: done"
exit 0
