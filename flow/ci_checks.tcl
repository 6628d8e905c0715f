# ARE placement checks

source $::env(FLOW_DIR)/load.tcl
read_db $::env(RESULTS_DIR)/3_place.odb
read_sdc $::env(CI_SDC)
source $platform/setRC.tcl
set block [ord::get_db_block]
set mode $::env(CI_MODE)
set failures 0

# Find unconstrained endpoints, unclocked registers and ports without delays
estimate_parasitics -placement
set report $::env(REPORTS_DIR)/ci_check_setup_$mode.rpt
check_setup -verbose > $report
set text [string trim [read [set file [open $report]]]][close $file]

# Pass over the spare flops' clock pins, which are tied off by design until an ECO clocks a spare
# Only the unclocked-register warning may name them, and it must name nothing else.
set tied {}
foreach inst [$block getInsts] {
    set clock [$inst findITerm CLK]
    if {$clock eq "NULL" || [$clock getNet] eq "NULL"} {
        continue
    }
    set driver [[$clock getNet] getFirstOutput]
    if {$driver ne "NULL" && [string match TIE* [[[$driver getInst] getMaster] getName]]} {
        lappend tied "[$inst getName]/CLK"
    }
}
set kept {}
set spare_pins 0
set section ""
foreach line [split $text \n] {
    if {[regexp {^Warning: There are (\d+) unclocked register/latch pins\.$} $line -> count]} {
        set section unclocked
        set unclocked_count $count
        set listed 0
        continue
    }
    if {$section eq "unclocked" && [regexp {^\s+(\S+)$} $line -> pin]} {
        incr listed
        if {$pin in $tied} {
            incr spare_pins
        } else {
            lappend kept "unclocked register pin $pin"
        }
        continue
    }
    set section ""
    lappend kept $line
}
if {[info exists unclocked_count] && $listed != $unclocked_count} {
    lappend kept "unclocked register pins: $unclocked_count counted, $listed listed"
}
if {$spare_pins != [llength $tied]} {
    lappend kept "$spare_pins of [llength $tied] tied-off clock pins were reported unclocked"
}
puts "ci: $mode: [llength $tied] spare flops with their clock tied off, reported unclocked as expected"
set text [string trim [join $kept \n]]
if {$text ne ""} {
    puts "ci: $mode: check_setup finds gaps, see $report"
    puts $text
    incr failures
} else {
    puts "ci: $mode: every endpoint is constrained"
}

# Hold each macro inside the core, on the manufacturing grid, fixed, upright and apart from the others
set grid [[[ord::get_db] getTech] getManufacturingGrid]
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    set name [$inst getName]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        puts "ci: $mode: macro $name lies outside the core"
        incr failures
    }
    if {[$box xMin] % $grid || [$box yMin] % $grid} {
        puts "ci: $mode: macro $name is off the manufacturing grid"
        incr failures
    }
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        puts "ci: $mode: macro $name is [$inst getPlacementStatus], not fixed"
        incr failures
    }
    if {[$inst getOrient] ni {R0 MY}} {
        puts "ci: $mode: macro $name stands [$inst getOrient], not upright"
        incr failures
    }
    foreach other $macros {
        set other_box [$other getBBox]
        if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
            [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
            puts "ci: $mode: macros $name and [$other getName] overlap"
            incr failures
        }
    }
    lappend macros $inst
}
puts "ci: $mode: [llength $macros] macros checked"
if {[catch {check_placement -verbose} message]} {
    puts "ci: $mode: illegal placement: $message"
    incr failures
}

# Require every supply pin on its net and each supply net connected
set loose 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [$iterm getSigType]
        if {$type ni {POWER GROUND}} {
            continue
        }
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getName] ne [dict get {POWER VDD GROUND VSS} $type]} {
            incr loose
        }
    }
}
if {$loose} {
    puts "ci: $mode: $loose supply pins are not on VDD or VSS"
    incr failures
}
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net} message]} {
        puts "ci: $mode: $net is not connected: $message"
        incr failures
    }
}
puts "ci: $mode: supplies checked"

# Write the placed DEF for early sign-off, and a netlist without scan outputs for the equivalence check
if {[info exists ::env(CI_WRITE)] && !$failures} {
    write_def $::env(CI_WRITE)/are.def
    write_verilog $::env(CI_WRITE)/are.v
    foreach bterm [$block getBTerms] {
        if {[string match "scan_out*" [$bterm getName]]} {
            odb::dbBTerm_destroy $bterm
        }
    }
    write_verilog $::env(CI_WRITE)/are_equiv.v
    puts "ci: $mode: wrote $::env(CI_WRITE)/are.def and the netlists"
}

if {$failures} {
    error "ci: $mode: $failures checks failed"
}
