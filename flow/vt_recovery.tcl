# ARE Vt recovery on the routed database

source $::env(FLOW_DIR)/load.tcl
read_db $::env(RESULTS_DIR)/6_eco.odb
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
source $platform/setRC.tcl
set_propagated_clock [all_clocks]
set db [ord::get_db]
set block [ord::get_db_block]

# Count standard cells by flavour, fill and taps aside
proc flavour_counts {block} {
    set counts {R 0 L 0 SL 0}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
            continue
        }
        if {[regexp {_ASAP7_75t_(R|L|SL)$} [$master getName] -> flavour]} {
            dict incr counts $flavour
        }
    }
    return $counts
}

proc report_mix {block label} {
    set counts [flavour_counts $block]
    set total [tcl::mathop::+ {*}[dict values $counts]]
    puts [format "vt: %s, %d cells: RVT %d (%.1f%%), LVT %d (%.1f%%), SLVT %d (%.1f%%)" $label $total \
        [dict get $counts R] [expr {100.0 * [dict get $counts R] / $total}] \
        [dict get $counts L] [expr {100.0 * [dict get $counts L] / $total}] \
        [dict get $counts SL] [expr {100.0 * [dict get $counts SL] / $total}]]
    return [list [expr {100.0 * [dict get $counts R] / $total}] [expr {100.0 * [dict get $counts SL] / $total}]]
}

proc cell_slack {inst} {
    set slack 1e9
    set name [string map {\\ {}} [$inst getName]]
    foreach term [$inst getITerms] {
        if {![$term isOutputSignal]} {
            continue
        }
        set value [get_property [sta::find_pin $name/[[$term getMTerm] getName]] slack_max]
        if {[string is double -strict $value] && $value < $slack} {
            set slack $value
        }
    }
    return $slack
}

proc setup_slack {} {
    return [worst_slack -max -corner slow]
}

# Time the routed wires, which the swaps leave as they are
extract_for_timing $platform/rcx_patterns.rules
report_mix $block before
foreach corner $::env(FLOW_CORNERS) {
    puts "vt: before, $corner setup [worst_slack -max -corner $corner] hold [worst_slack -min -corner $corner]"
}

# List the cells of the given flavours that have a twin of the target flavour and enough setup slack, from the
# most slack down
proc swap_candidates {block flavours target} {
    set db [ord::get_db]
    set candidates {}
    foreach inst [$block getInsts] {
        set name [[$inst getMaster] getName]
        if {![regexp "^(.*_ASAP7_75t_)([join $flavours |])\$" $name -> base flavour]
            || [regexp {^(TAPCELL|FILLER|DECAP)} $name] || [$inst isDoNotTouch]} {
            continue
        }
        set twin [$db findMaster ${base}$target]
        if {$twin eq "NULL"} {
            continue
        }
        set slack [cell_slack $inst]
        if {$slack >= $::env(VT_SWAP_SLACK)} {
            lappend candidates [list $slack [$inst getName] $name ${base}$target]
        }
    }
    return [lsort -real -decreasing -index 0 $candidates]
}

# Swap a batch at a time. Put back each cell of the batch whose own paths end under the margin, since the flow's
# slack on a routed path can read better than sign-off's: with only the worst slack guarded, the swaps pulled
# thousands of paths down to it (runs/vt_recovery_margin.rst). Then put back more of the
# batch while the worst setup slack is under its value before the swaps.
proc swap_flavours {block candidates label} {
    set db [ord::get_db]
    set margin $::env(VT_SETUP_MARGIN)
    set floor [expr {min($margin, [setup_slack])}]
    set swapped 0
    set reverted 0
    for {set start 0} {$start < [llength $candidates]} {incr start $::env(VT_BATCH)} {
        set batch {}
        foreach entry [lrange $candidates $start [expr {$start + $::env(VT_BATCH) - 1}]] {
            lassign $entry slack name original twin
            [$block findInst $name] swapMaster [$db findMaster $twin]
            dict set batch $name $original
        }
        set back {}
        dict for {name original} $batch {
            if {[cell_slack [$block findInst $name]] < $margin} {
                lappend back $name
            }
        }
        foreach name $back {
            [$block findInst $name] swapMaster [$db findMaster [dict get $batch $name]]
            dict unset batch $name
        }
        incr reverted [llength $back]
        while {[dict size $batch] > 0 && [setup_slack] < $floor} {
            set back {}
            dict for {name original} $batch {
                if {[cell_slack [$block findInst $name]] < $floor} {
                    lappend back $name
                }
            }
            if {$back eq ""} {
                set back [dict keys $batch]
            }
            foreach name $back {
                [$block findInst $name] swapMaster [$db findMaster [dict get $batch $name]]
                dict unset batch $name
            }
            incr reverted [llength $back]
        }
        incr swapped [dict size $batch]
        puts [format "vt: batch from %d, %d kept, setup %.1f ps" $start [dict size $batch] [setup_slack]]
    }
    puts "vt: $swapped cells swapped to $label, $reverted put back"
}

# Take fill out, so that each gap gets the implant of its new neighbours afterwards
remove_fillers

# Take SLVT to LVT, then LVT to RVT
set candidates [swap_candidates $block SL L]
puts "vt: [llength $candidates] SLVT cells have $::env(VT_SWAP_SLACK) ps of setup slack or more and an LVT twin"
swap_flavours $block $candidates LVT
set candidates [swap_candidates $block L R]
puts "vt: [llength $candidates] cells have $::env(VT_SWAP_SLACK) ps of setup slack or more and an RVT twin"
swap_flavours $block $candidates RVT

# Refuse a result that breaks setup or hold at either corner
foreach corner $::env(FLOW_CORNERS) {
    set setup [worst_slack -max -corner $corner]
    set hold [worst_slack -min -corner $corner]
    puts "vt: after, $corner setup $setup hold $hold"
    if {$setup < 0 || $hold < 0} {
        error "vt: timing fails at the $corner corner after the swaps"
    }
}
lassign [report_mix $block after] rvt slvt
if {$rvt < $::env(VT_RVT_MIN) || $slvt > $::env(VT_SLVT_MAX)} {
    error "vt: the mix misses RVT $::env(VT_RVT_MIN)% or more and SLVT $::env(VT_SLVT_MAX)% or less"
}

# Fill the rows again and save the stage
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
write_db $::env(RESULTS_DIR)/7_vt.odb
