# ARE spare cells

source $::env(FLOW_DIR)/load.tcl
read_db $::env(RESULTS_DIR)/2_scan.odb
set db [ord::get_db]
set block [ord::get_db_block]
set core [$block getCoreArea]

# Find the strips between the macros
# Every macro stands the core's full height but for a few rows above and below, so the strips between the macros,
# halos included, hold the standard cells and the rows above and below the macros join them.
set halo [ord::microns_to_dbu $::env(MACRO_HALO)]
set spans {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend spans [list [expr {[$box xMin] - $halo}] [expr {[$box xMax] + $halo}]]
    }
}
set strips {}
set x [$core xMin]
foreach span [lsort -integer -index 0 $spans] {
    lassign $span left right
    if {$left > $x} {
        lappend strips [list $x $left]
    }
    set x [expr {max($x, $right)}]
}
if {$x < [$core xMax]} {
    lappend strips [list $x [$core xMax]]
}

# Choose the cluster centres
# A strip narrower than the pitch gets one column, from the core's bottom row to its top row, so that its end
# clusters also serve the rows above and below the neighbouring macros. A wider strip gets columns at the pitch and
# levels at the middle of equal bands.
set pitch [ord::microns_to_dbu $::env(SPARE_PITCH)]
set min_width [ord::microns_to_dbu $::env(SPARE_MIN_STRIP)]
set height [expr {[$core yMax] - [$core yMin]}]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set centres {}
foreach strip $strips {
    lassign $strip left right
    set width [expr {$right - $left}]
    if {$width < $min_width} {
        puts "spares: strip [ord::dbu_to_microns $left] to [ord::dbu_to_microns $right] um is too narrow for a cluster"
        continue
    }
    if {$width < $pitch} {
        set levels $::env(SPARE_NARROW_LEVELS)
        set bottom [expr {[$core yMin] + $row_height}]
        set step [expr {($height - 2 * $row_height) / ($levels - 1)}]
        for {set level 0} {$level < $levels} {incr level} {
            lappend centres [list [expr {($left + $right) / 2}] [expr {$bottom + $level * $step}]]
        }
        set columns 1
    } else {
        set levels $::env(SPARE_WIDE_LEVELS)
        set columns [expr {($width + $pitch - 1) / $pitch}]
        for {set column 0} {$column < $columns} {incr column} {
            for {set level 0} {$level < $levels} {incr level} {
                lappend centres [list [expr {$left + (2 * $column + 1) * $width / (2 * $columns)}] \
                    [expr {[$core yMin] + (2 * $level + 1) * $height / (2 * $levels)}]]
            }
        }
    }
    puts "spares: strip [ord::dbu_to_microns $left] to [ord::dbu_to_microns $right] um, $columns x $levels clusters"
}

# List the cells of one cluster, its tie cells first
set suffix _ASAP7_75t_$::env(SPARE_VT)
set members {}
foreach entry $::env(SPARE_CELLS) {
    lassign [split $entry :] cell count
    for {set index 0} {$index < $count} {incr index} {
        lappend members [list $cell$suffix $index]
    }
}
set inputs 0
foreach member $members {
    foreach mterm [[$db findMaster [lindex $member 0]] getMTerms] {
        if {[$mterm getSigType] in {SIGNAL CLOCK} && [$mterm getIoType] eq "INPUT"} {
            incr inputs
        }
    }
}
set ties [expr {($inputs + $::env(SPARE_TIE_FANOUT) - 1) / $::env(SPARE_TIE_FANOUT)}]
set tie_master $::env(SPARE_TIE_CELL)$suffix
for {set index [expr {$ties - 1}]} {$index >= 0} {incr index -1} {
    set members [linsert $members 0 [list $tie_master $index]]
}
set total_width 0
foreach member $members {
    incr total_width [[$db findMaster [lindex $member 0]] getWidth]
}
puts "spares: [llength $members] cells a cluster, $inputs inputs on $ties tie cells"

# Index the rows and the cells already placed in them
set rows {}
foreach row [$block getRows] {
    set box [$row getBBox]
    lappend rows [list [$box yMin] [$box xMin] [$box xMax] [$row getOrient] [[$row getSite] getWidth]]
}
set taken {}
foreach inst [$block getInsts] {
    if {[$inst isPlaced] && ![[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
    }
}

# Find the first free run of a width in a row piece, from a start rightwards, on the site grid
proc free_run {y row_left row_right site start width} {
    global taken
    set x [expr {$row_left + max(0, ($start - $row_left + $site - 1) / $site) * $site}]
    set blockers [expr {[dict exists $taken $y] ? [lsort -integer -index 0 [dict get $taken $y]] : {}}]
    while {$x + $width <= $row_right} {
        set moved 0
        foreach blocker $blockers {
            lassign $blocker left right
            if {$left < $x + $width && $x < $right} {
                set x [expr {$row_left + (($right - $row_left + $site - 1) / $site) * $site}]
                set moved 1
            }
        }
        if {!$moved} {
            return $x
        }
    }
    return -1
}

# Place each cluster in two neighbouring rows about its centre, fixed, with its inputs on its own tie cells
set cluster 0
set placed 0
set half_width [expr {$total_width / 2}]
foreach centre $centres {
    lassign $centre cx cy
    set candidates {}
    foreach row $rows {
        lassign $row y left right
        if {$left <= $cx && $cx < $right} {
            lappend candidates [list [expr {abs($y + $row_height - $cy)}] {*}$row]
        }
    }
    set candidates [lsort -integer -index 0 $candidates]
    set lower [lrange [lindex $candidates 0] 1 end]
    set upper {}
    foreach candidate $candidates {
        if {[lindex $candidate 1] == [lindex $lower 0] + $row_height} {
            set upper [lrange $candidate 1 end]
        }
    }
    if {$upper eq ""} {
        foreach candidate $candidates {
            if {[lindex $candidate 1] == [lindex $lower 0] - $row_height} {
                set upper $lower
                set lower [lrange $candidate 1 end]
            }
        }
    }
    if {$upper eq ""} {
        error "spares: no pair of rows for the cluster at [ord::dbu_to_microns $cx] [ord::dbu_to_microns $cy] um"
    }

    # Split the cells between the two rows by width
    set halves [list {} {}]
    set width 0
    foreach member $members {
        set master_width [[$db findMaster [lindex $member 0]] getWidth]
        set half [expr {$width + $master_width / 2 < $half_width ? 0 : 1}]
        lset halves $half [concat [lindex $halves $half] [list $member]]
        incr width $master_width
    }

    # Create the cells and the tie nets
    set tie_nets {}
    for {set index 0} {$index < $ties} {incr index} {
        set net [odb::dbNet_create $block [format spare_%02d_tie_%d $cluster $index]]
        $net setSigType SIGNAL
        lappend tie_nets $net
    }
    set load 0
    foreach row [list $lower $upper] half $halves {
        lassign $row y left right orient site
        set run 0
        foreach member $half {
            incr run [[$db findMaster [lindex $member 0]] getWidth]
        }
        set x [free_run $y $left $right $site [expr {$cx - $run / 2}] $run]
        if {$x < 0} {
            set x [free_run $y $left $right $site $left $run]
        }
        if {$x < 0} {
            error "spares: no room for cluster $cluster in the row at [ord::dbu_to_microns $y] um"
        }
        dict lappend taken $y [list $x [expr {$x + $run}]]
        foreach member $half {
            lassign $member master_name index
            set master [$db findMaster $master_name]
            set inst [odb::dbInst_create $block $master [format spare_%02d_%s_%d $cluster $master_name $index]]
            $inst setOrient $orient
            $inst setLocation $x $y
            $inst setPlacementStatus FIRM
            incr x [$master getWidth]
            incr placed
            if {$master_name eq $tie_master} {
                [$inst findITerm $::env(SPARE_TIE_PIN)] connect [lindex $tie_nets $index]
                $inst setDoNotTouch 1
                continue
            }
            foreach iterm [$inst getITerms] {
                if {[$iterm getSigType] in {SIGNAL CLOCK} && [$iterm getIoType] eq "INPUT"} {
                    $iterm connect [lindex $tie_nets [expr {$load / $::env(SPARE_TIE_FANOUT)}]]
                    incr load
                }
            }

            # Leave the flops free of dont_touch, which the clock tree builder refuses
            if {![regexp {^(SDF|DFF)} $master_name]} {
                $inst setDoNotTouch 1
            }
        }
    }
    foreach net $tie_nets {
        $net setDoNotTouch 1
    }
    incr cluster
}
global_connect
puts "spares: $placed cells in $cluster clusters"

# Save the stage
write_db $::env(RESULTS_DIR)/2_1_spares.odb
write_def $::env(RESULTS_DIR)/2_1_spares.def
