# ARE scan enable tree
#
# Sourced by the scan stitching stage. Global placement buffers the scan enable like any other net, in a tree of
# small buffers about twice the size that its fanout needs, since the net's 18,000 loads span the whole core. The
# net is constant in both modes, so only its fanout, slew and load count: take that tree out and build one whose
# leaf buffers (SCAN_ENABLE_LEAF_BUFFER) each drive at most SCAN_ENABLE_LEAF_FANOUT loads and whose upper buffers
# (SCAN_ENABLE_BUFFER) each drive at most SCAN_ENABLE_FANOUT buffers, the groups cut from the core by halves.

set block [ord::get_db_block]
set port_net [[$block findBTerm scan_en] getNet]

# Collect the scan enable's loads below the placed buffers and inverters
set sinks {}
set removed {}
set stack [list [list $port_net 0]]
while {[llength $stack]} {
    lassign [lindex $stack end] net parity
    set stack [lrange $stack 0 end-1]
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^(BUF|INV|CKINV)} $master] && ![$inst isDoNotTouch]} {
            set output [[$inst findITerm Y] getNet]
            lappend removed $inst
            if {$output ne "NULL"} {
                lappend stack [list $output [expr {$parity ^ [regexp {INV} $master]}]]
            }
        } elseif {$parity} {
            error "scan: [$inst getName]/[[$iterm getMTerm] getName] takes the scan enable inverted"
        } else {
            lappend sinks $iterm
        }
    }
}
puts "scan: scan enable reaches [llength $sinks] pins through [llength $removed] buffers and inverters"

# Remove the placed tree and hang every load on the port's net
foreach iterm $sinks {
    $iterm disconnect
}
foreach inst $removed {
    set output [[$inst findITerm Y] getNet]
    odb::dbInst_destroy $inst
    if {$output ne "NULL" && $output ne $port_net} {
        odb::dbNet_destroy $output
    }
}
foreach iterm $sinks {
    $iterm connect $port_net
}

# Cut a list of {object x y} into groups of at most the fanout, halving along the longer side
proc split_loads {loads fanout} {
    if {[llength $loads] <= $fanout} {
        return [list $loads]
    }
    set xs [lmap load $loads { lindex $load 1 }]
    set ys [lmap load $loads { lindex $load 2 }]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set loads [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $loads]
    set groups [expr {([llength $loads] + $fanout - 1) / $fanout}]
    set half [expr {($groups / 2) * [llength $loads] / $groups}]
    return [concat [split_loads [lrange $loads 0 [expr {$half - 1}]] $fanout] \
        [split_loads [lrange $loads $half end] $fanout]]
}

# Build the tree from the loads up, one buffer at the center of each group, until the port's net has few enough
set loads [lmap iterm $sinks { list $iterm {*}[lrange [$iterm getAvgXY] 1 2] }]
set level 0
set count 0
set tree {}
set master [[ord::get_db] findMaster $::env(SCAN_ENABLE_LEAF_BUFFER)]
set fanout $::env(SCAN_ENABLE_LEAF_FANOUT)
while {[llength $loads] > $fanout} {
    set next {}
    set index 0
    foreach group [split_loads $loads $fanout] {
        set name scan_enable_buffer_${level}_$index
        set buffer [odb::dbInst_create $block $master $name]
        set net [odb::dbNet_create $block scan_enable_${level}_$index]
        set x 0
        set y 0
        foreach load $group {
            lassign $load iterm load_x load_y
            $iterm disconnect
            $iterm connect $net
            incr x $load_x
            incr y $load_y
        }
        set x [expr {$x / [llength $group]}]
        set y [expr {$y / [llength $group]}]
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        [$buffer findITerm A] connect $port_net
        [$buffer findITerm Y] connect $net
        lappend tree $buffer
        lappend next [list [$buffer findITerm A] $x $y]
        incr index
    }
    puts "scan: scan enable level $level of $index buffers"
    incr count $index
    set loads $next
    incr level
    set master [[ord::get_db] findMaster $::env(SCAN_ENABLE_BUFFER)]
    set fanout $::env(SCAN_ENABLE_FANOUT)
}

# Keep repair from taking the tree apart again, below the top level, which the port buffer and repair still drive
foreach buffer $tree {
    if {![string match scan_enable_buffer_[expr {$level - 1}]_* [$buffer getName]]} {
        $buffer setDoNotTouch 1
        [[$buffer findITerm Y] getNet] setDoNotTouch 1
    }
}
global_connect
puts "scan: scan enable tree of $count buffers in $level levels"
