# ARE scan chains reordered by leaf clock net
#
# Sourced by the clock stage once the trees are built. The chains were stitched by location before the tree existed,
# so neighbours in a chain often hang on different leaf nets, and each such hop needs hold delay in the shift mode.
# The core chains are cut again from one path through the leaf groups: the groups are visited depth first along the
# clock tree, the flops of a group one after the other. Chain count, the domains, the scan ports and the synchronizer
# pairs stay as stitched, and the core chains keep lengths within one flop of each other.

set block [ord::get_db_block]

# Read the stitched chains
set by_name {}
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        dict set by_name [string map {\\ {}} [$inst getName]] $inst
    }
}
set stitched {}
set chain_file [open $::env(SCAN_CHAIN_FILE)]
gets $chain_file
while {[gets $chain_file line] >= 0} {
    lassign [split $line \t] chain position name
    dict lappend stitched $chain [dict get $by_name $name]
}
close $chain_file
set core_count $::env(SCAN_CORE_CHAINS)

# Keep each synchronizer's first stage ahead of its second
set units {}
set core_flops 0
for {set chain 0} {$chain < $core_count} {incr chain} {
    set flops [dict get $stitched $chain]
    for {set index 0} {$index < [llength $flops]} {incr index} {
        set inst [lindex $flops $index]
        set unit [list $inst]
        if {[string match *.first_stage* [$inst getName]]} {
            incr index
            lappend unit [lindex $flops $index]
        }
        lappend units $unit
        incr core_flops [llength $unit]
    }
}

# Group the units by the leaf net of their clock pin
set groups {}
foreach unit $units {
    set leaf [[[lindex $unit 0] findITerm CLK] getNet]
    dict lappend groups [$leaf getName] $unit
}
puts "scan: $core_flops core flops on [dict size $groups] leaf nets"

# Climb the clock tree from each leaf net, through buffers and clock gates, and note each net's children
proc tree_parent {net} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
        return ""
    }
    foreach term {A CLK} {
        set input [[$driver getInst] findITerm $term]
        if {$input ne "NULL" && [$input getNet] ne "NULL"} {
            return [[$input getNet] getName]
        }
    }
    return ""
}
set children {}
set weights {}
set root ""
dict for {leaf members} $groups {
    set x 0
    set y 0
    foreach unit $members {
        lassign [[lindex $unit 0] getLocation] ux uy
        set x [expr {$x + $ux}]
        set y [expr {$y + $uy}]
    }
    set net $leaf
    set parent [tree_parent [$block findNet $net]]
    lassign [expr {[dict exists $weights $net] ? [dict get $weights $net] : {0 0 0}}] count px py
    dict set weights $net [list [expr {$count + [llength $members]}] [expr {$px + $x}] [expr {$py + $y}]]
    while {$parent ne ""} {
        if {![dict exists $children $parent] || $net ni [dict get $children $parent]} {
            dict lappend children $parent $net
        }
        lassign [expr {[dict exists $weights $parent] ? [dict get $weights $parent] : {0 0 0}}] count px py
        dict set weights $parent [list [expr {$count + [llength $members]}] [expr {$px + $x}] [expr {$py + $y}]]
        set net $parent
        set parent [tree_parent [$block findNet $net]]
    }
    if {$root eq ""} {
        set root $net
    } elseif {$root ne $net} {
        error "scan: leaf nets $leaf and others reach two roots, $root and $net"
    }
}

# Visit the leaf groups depth first, nearest subtree first, so that most hops stay under one parent buffer
proc centroid {net} {
    lassign [dict get $::weights $net] count x y
    return [list [expr {$x / $count}] [expr {$y / $count}]]
}
set path {}
set position [centroid $root]
proc visit {net} {
    global children groups path position
    if {[dict exists $groups $net]} {
        lappend path $net
        set position [centroid $net]
    }
    if {![dict exists $children $net]} {
        return
    }
    set pending [dict get $children $net]
    while {[llength $pending]} {
        set best 0
        set best_distance ""
        for {set index 0} {$index < [llength $pending]} {incr index} {
            lassign [centroid [lindex $pending $index]] x y
            set distance [expr {abs($x - [lindex $position 0]) + abs($y - [lindex $position 1])}]
            if {$best_distance eq "" || $distance < $best_distance} {
                set best $index
                set best_distance $distance
            }
        }
        set child [lindex $pending $best]
        set pending [lreplace $pending $best $best]
        visit $child
    }
}
visit $root
if {[llength $path] != [dict size $groups]} {
    error "scan: the tree walk reached [llength $path] of [dict size $groups] leaf nets"
}

# Order each group's flops by nearest neighbour, starting next to the previous group's last flop
proc unit_distance {unit x y} {
    lassign [[lindex $unit 0] getLocation] ux uy
    return [expr {abs($ux - $x) + abs($uy - $y)}]
}
set sequence {}
lassign [centroid [lindex $path 0]] last_x last_y
foreach leaf $path {
    set members [dict get $groups $leaf]
    while {[llength $members]} {
        set best 0
        set best_distance [unit_distance [lindex $members 0] $last_x $last_y]
        for {set index 1} {$index < [llength $members]} {incr index} {
            set distance [unit_distance [lindex $members $index] $last_x $last_y]
            if {$distance < $best_distance} {
                set best $index
                set best_distance $distance
            }
        }
        set unit [lindex $members $best]
        set members [lreplace $members $best $best]
        lappend sequence {*}$unit
        lassign [[lindex $unit end] getLocation] last_x last_y
    }
}

# Cut the path into chains of equal length, moving a synchronizer pair that a cut would split
set base [expr {$core_flops / $core_count}]
set longer [expr {$core_flops % $core_count}]
set cuts {}
set cut 0
for {set chain 0} {$chain < $core_count - 1} {incr chain} {
    incr cut [expr {$base + ($chain < $longer)}]
    lappend cuts $cut
}
proc is_first_stage {inst} {
    return [string match *.first_stage* [$inst getName]]
}
foreach cut $cuts {
    if {![is_first_stage [lindex $sequence [expr {$cut - 1}]]]} {
        continue
    }
    set before [lindex $sequence [expr {$cut - 2}]]
    if {[is_first_stage [lindex $sequence [expr {$cut - 3}]]] || [is_first_stage $before]} {
        error "scan: no single flop ahead of the synchronizer at cut $cut"
    }
    set sequence [lreplace $sequence [expr {$cut - 2}] [expr {$cut - 1}] [lindex $sequence [expr {$cut - 1}]] \
        [lindex $sequence $cut]]
    set sequence [lreplace $sequence $cut $cut $before]
    puts "scan: synchronizer [[lindex $sequence [expr {$cut - 2}]] getName] moved ahead of cut $cut"
}
set chains {}
set start 0
foreach cut [concat $cuts [llength $sequence]] {
    lappend chains [lrange $sequence $start [expr {$cut - 1}]]
    set start $cut
}

# Note the scan input net and the scan output buffer of each chain before any pin moves
set heads {}
set tails {}
for {set chain 0} {$chain < $core_count} {incr chain} {
    dict set heads $chain [[[lindex [dict get $stitched $chain] 0] findITerm SI] getNet]
    foreach iterm [[[$block findBTerm "scan_out\[$chain\]"] getNet] getITerms] {
        if {[$iterm isOutputSignal]} {
            dict set tails $chain [[$iterm getInst] findITerm A]
        }
    }
}

# Stitch the new chains: scan input net to the first SI, each QN to the next SI, the last QN to the output buffer
set hops 0
for {set chain 0} {$chain < $core_count} {incr chain} {
    set previous [dict get $heads $chain]
    foreach inst [lindex $chains $chain] {
        set pin [$inst findITerm SI]
        if {[$pin getNet] ne $previous} {
            $pin disconnect
            $pin connect $previous
        }
        set previous [[$inst findITerm QN] getNet]
        incr hops
    }
    set tail [dict get $tails $chain]
    $tail disconnect
    $tail connect $previous
}

# Remove buffers that the old scan wiring left without a load
set removed 0
set found 1
while {$found} {
    set found 0
    foreach inst [$block getInsts] {
        if {![regexp {^(BUF|INV)} [[$inst getMaster] getName]] || [$inst isDoNotTouch]} {
            continue
        }
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL" && [llength [$output getITerms]] == 1 && [llength [$output getBTerms]] == 0} {
            odb::dbInst_destroy $inst
            odb::dbNet_destroy $output
            incr removed
            set found 1
        }
    }
}
puts "scan: $removed buffers of the old scan wiring removed"

# Count the hops between leaf nets and write the chains
set crossings 0
set chain_file [open $::env(SCAN_CHAIN_FILE_CTS) w]
puts $chain_file "chain\tposition\tinstance"
for {set chain 0} {$chain < [dict size $stitched]} {incr chain} {
    set flops [expr {$chain < $core_count ? [lindex $chains $chain] : [dict get $stitched $chain]}]
    set position 0
    set leaf ""
    foreach inst $flops {
        set net [[$inst findITerm CLK] getNet]
        if {$position > 0 && $net ne $leaf} {
            incr crossings
        }
        set leaf $net
        puts $chain_file "$chain\t$position\t[string map {\\ {}} [$inst getName]]"
        incr position
    }
    puts "scan: chain $chain of $position flops"
}
close $chain_file
puts "scan: $crossings hops between leaf nets"
