# ARE metal-only functional ECO

source $::env(FLOW_DIR)/load.tcl
read_db $::env(METAL_ECO_BASE)
set ::clock_tree_built 1
set block [ord::get_db_block]
set eco_dir $::env(METAL_ECO_DIR)
file mkdir $eco_dir/final $eco_dir/reports
source $::env(METAL_ECO_PATCH)
puts "eco: base $::env(METAL_ECO_BASE), patch $::env(METAL_ECO_PATCH)"

# Record the base's instances and wires
proc instance_states {block} {
    set states {}
    foreach inst [$block getInsts] {
        dict set states [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient] \
            [$inst getPlacementStatus]]
    }
    return $states
}

proc wire_states {block} {
    set states {}
    foreach net [$block getNets] {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            dict set states [$net getName] [list [$wire getLength] [$wire length]]
        }
    }
    return $states
}

set base_instances [instance_states $block]
set base_wires [wire_states $block]
puts "eco: base holds [dict size $base_instances] instances and [dict size $base_wires] routed nets"

# Find a cell or pin of the patch
proc find_inst {block name} {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        error "eco: no instance $name"
    }
    return $inst
}

proc find_iterm {block name pin} {
    set iterm [[find_inst $block $name] findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        error "eco: no connected pin $name/$pin"
    }
    return $iterm
}

# Follow buffers and inverters
proc repeats {inst} {
    return [regexp {^(BUF|HB|INV|CKINV)} [[$inst getMaster] getName]]
}

proc inverts {inst} {
    return [regexp {^(INV|CKINV)} [[$inst getMaster] getName]]
}

proc net_root {net} {
    set inversions 0
    while {[set driver [$net getFirstOutput]] ne "NULL" && [repeats [$driver getInst]]} {
        set inst [$driver getInst]
        set inversions [expr {$inversions + [inverts $inst]}]
        set net [[$inst findITerm A] getNet]
    }
    return [list $net [expr {$inversions % 2}]]
}

# Find the register's load enable
# Each bit's D input comes, through buffers or inverters, from a cell whose term with the bit's own output also
# holds the enable. The enable passes that output, and so holds the bit, at 1 in an AND term and at 0 in an OR term.
# Every bit must agree on the enable's root net and its sense, or the register is clock gated or not a plain one.
set register [dict get $eco_register name]
set width [dict get $eco_register width]
set enables {}
for {set bit 0} {$bit < $width} {incr bit} {
    set flop [format $register $bit]
    set output [[find_iterm $block $flop QN] getNet]
    set mux_net [lindex [net_root [[find_iterm $block $flop D] getNet]] 0]
    if {[$mux_net getFirstOutput] eq "NULL"} {
        error "eco: $flop/D has no driver"
    }
    set mux [[$mux_net getFirstOutput] getInst]
    set master [[$mux getMaster] getName]
    if {[regexp {^(AO|N?AND)} $master]} {
        set or_term 0
    } elseif {[regexp {^(OA|N?OR)} $master]} {
        set or_term 1
    } else {
        error "eco: $flop loads through [$mux getName] ($master), which has no AND or OR term"
    }
    set terms {}
    foreach iterm [$mux getITerms] {
        if {[$iterm getIoType] eq "INPUT" && [$iterm getSigType] eq "SIGNAL" && [$iterm getNet] ne "NULL"} {
            set term [expr {[regexp {^N?(AND|OR)} $master] ? "all" : [string index [[$iterm getMTerm] getName] 0]}]
            dict lappend terms $term [net_root [$iterm getNet]]
        }
    }
    set found {}
    dict for {term roots} $terms {
        if {[lsearch -exact -index 0 $roots $output] >= 0} {
            foreach root [lsort -unique [lsearch -all -inline -not -exact -index 0 $roots $output]] {
                lassign $root net inverted
                lappend found "[$net getName] [expr {($inverted + $or_term) % 2}]"
            }
        }
    }
    if {[llength $found] != 1} {
        error "eco: $flop holds through [llength $found] enables at [$mux getName] ($master); expected one"
    }
    dict lappend enables [lindex $found 0] $bit
}
if {[dict size $enables] != 1} {
    error "eco: the bits of [string map {%d *} $register] disagree on the load enable (root, high to load): $enables"
}
lassign [lindex [dict keys $enables] 0] root_name root_sense
set load_root [$block findNet $root_name]
puts "eco: load enable root $root_name, high to load: $root_sense, agreed by all $width bits"

# Pick the load enable's net
# The net is taken from the root's tree of buffers and inverters, high to load and nearest to the register.
set tree [list [list $load_root $root_sense]]
for {set index 0} {$index < [llength $tree]} {incr index} {
    lassign [lindex $tree $index] net sense
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm getIoType] eq "INPUT" && [repeats $inst] && [[$inst findITerm Y] getNet] ne "NULL"} {
            lappend tree [list [[$inst findITerm Y] getNet] [expr {$sense ^ [inverts $inst]}]]
        }
    }
}
set register_x 0
set register_y 0
for {set bit 0} {$bit < $width} {incr bit} {
    lassign [[find_iterm $block [format $register $bit] QN] getAvgXY] ok x y
    set register_x [expr {$register_x + $x / double($width)}]
    set register_y [expr {$register_y + $y / double($width)}]
}
set load_signal ""
set best 0
foreach entry $tree {
    lassign $entry net sense
    if {$sense != 1} {
        continue
    }
    set driver [$net getFirstOutput]
    set x $register_x
    set y $register_y
    if {$driver ne "NULL"} {
        lassign [$driver getAvgXY] ok x y
    }
    set distance [expr {abs($x - $register_x) + abs($y - $register_y)}]
    if {$load_signal eq "" || $distance < $best} {
        set load_signal $net
        set best $distance
    }
}
if {$load_signal eq ""} {
    error "eco: the load enable $root_name has no net that is high to load"
}
puts "eco: load enable root $root_name, [llength $tree] nets in its tree, [$load_signal getName] taken"

# Resolve the patch's signals
set signals {}
foreach {name query} $eco_signals {
    switch -- [lindex $query 0] {
        output - input {
            dict set signals $name [[find_iterm $block [lindex $query 1] [lindex $query 2]] getNet]
        }
        load_enable {
            dict set signals $name $load_signal
        }
        default {
            error "eco: unknown query $query"
        }
    }
    puts "eco: signal $name is net [[dict get $signals $name] getName]"
}

# Index the free spares
# A spare is free while its output has no net and every input sits on a net that a tie cell drives.
proc tie_driven {net} {
    set driver [$net getFirstOutput]
    return [expr {$driver ne "NULL" && [string match TIE* [[[$driver getInst] getMaster] getName]]}]
}

set free {}
foreach inst [$block getInsts] {
    if {![string match spare_* [$inst getName]]} {
        continue
    }
    set usable 1
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] ni {SIGNAL CLOCK}} {
            continue
        }
        set net [$iterm getNet]
        if {[$iterm getIoType] eq "OUTPUT" && $net ne "NULL"} {
            set usable 0
        }
        if {[$iterm getIoType] eq "INPUT" && ($net eq "NULL" || ![tie_driven $net])} {
            set usable 0
        }
    }
    if {$usable && ![string match TIE* [[$inst getMaster] getName]]} {
        dict lappend free [[$inst getMaster] getName] $inst
    }
}
set counts [lmap master [lsort [dict keys $free]] {format %s:%d $master [llength [dict get $free $master]]}]
puts "eco: free spares [join $counts]"

# Place each gate on the nearest free spare of its master
# A gate aims at the centre of the pins that it connects to. The pins of gates not yet placed stand at estimates,
# found by moving each gate to the centre of its existing pins and neighbours until the places settle.
proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc mean {points} {
    set count [llength $points]
    return [list [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / $count}] \
        [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / $count}]]
}

set gate_outputs {}
set readers {}
foreach {role master inputs output} $eco_gates {
    dict set gate_outputs $output $role
    foreach {pin name} $inputs {
        dict lappend readers $name $role
    }
}
set rewire_pins {}
foreach {name pin net} $eco_rewire {
    dict lappend rewire_pins $net [find_iterm $block $name $pin]
}
set anchors {}
set neighbours {}
foreach {role master inputs output} $eco_gates {
    set points {}
    set gates {}
    foreach {pin name} $inputs {
        if {[dict exists $gate_outputs $name]} {
            lappend gates [dict get $gate_outputs $name]
        } elseif {[dict exists $signals $name] && [[dict get $signals $name] getFirstOutput] ne "NULL"} {
            lappend points [lrange [[[dict get $signals $name] getFirstOutput] getAvgXY] 1 2]
        }
    }
    if {[dict exists $rewire_pins $output]} {
        foreach iterm [dict get $rewire_pins $output] {
            lappend points [lrange [$iterm getAvgXY] 1 2]
        }
    }
    if {[dict exists $readers $output]} {
        lappend gates {*}[dict get $readers $output]
    }
    dict set anchors $role $points
    dict set neighbours $role $gates
}

proc gate_target {role places} {
    global anchors neighbours
    set points [dict get $anchors $role]
    foreach gate [dict get $neighbours $role] {
        if {[dict exists $places $gate]} {
            lappend points [dict get $places $gate]
        }
    }
    return [expr {$points eq "" ? "" : [mean $points]}]
}

set estimates {}
for {set sweep 0} {$sweep < 50} {incr sweep} {
    foreach {role master inputs output} $eco_gates {
        set target [gate_target $role $estimates]
        if {$target ne ""} {
            dict set estimates $role $target
        }
    }
}
if {[dict size $estimates] != [llength $eco_gates] / 4} {
    error "eco: [expr {[llength $eco_gates] / 4 - [dict size $estimates]}] gates connect to no existing pin"
}

set placed {}
set assignment {}
foreach {role master inputs output} $eco_gates {
    lassign [gate_target $role [dict merge $estimates [dict map {gate inst} $placed {centre $inst}]]] target_x target_y
    set best ""
    if {[dict exists $free $master]} {
        foreach inst [dict get $free $master] {
            lassign [centre $inst] x y
            set distance [expr {abs($x - $target_x) + abs($y - $target_y)}]
            if {$best eq "" || $distance < [lindex $best 1]} {
                set best [list $inst $distance]
            }
        }
    }
    if {$best eq ""} {
        error "eco: no free spare $master for $role"
    }
    lassign $best inst distance
    dict set free $master [lsearch -all -inline -not -exact [dict get $free $master] $inst]
    dict set placed $role $inst
    lappend assignment [list $role [$inst getName] $master {*}[centre $inst] $target_x $target_y $distance]
    puts [format "eco: %s on %s, %.1f um from its target" $role [$inst getName] [ord::dbu_to_microns $distance]]
}

# Set the global router as the flow does
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock M4-$::env(MAX_ROUTING_LAYER)
foreach {layers adjustment} $::env(ROUTE_ADJUSTMENTS) {
    set_global_routing_layer_adjustment $layers $adjustment
}
global_route -start_incremental

# Create the new nets
set changed {}
foreach {role master inputs output} $eco_gates {
    if {[$block findNet $output] ne "NULL"} {
        error "eco: net $output exists already"
    }
    set net [odb::dbNet_create $block $output]
    $net setSigType SIGNAL
    dict set signals $output $net
    dict set changed $output new
}

# Connect the spares
# Spares and tie nets are dont_touch, which refuses any connection, so it is cleared around the edit and set again.
foreach {role master inputs output} $eco_gates {
    set inst [dict get $placed $role]
    $inst setDoNotTouch 0
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] ni {SIGNAL CLOCK} || [$iterm getIoType] ne "INPUT"} {
            continue
        }
        set tie [$iterm getNet]
        set tie_locked [$tie isDoNotTouch]
        $tie setDoNotTouch 0
        $iterm disconnect
        $tie setDoNotTouch $tie_locked
        if {![dict exists $changed [$tie getName]]} {
            dict set changed [$tie getName] tie
        }
    }
    foreach {pin name} $inputs {
        if {![dict exists $signals $name]} {
            error "eco: $role reads $name, which is neither a signal nor a gate output"
        }
        set net [dict get $signals $name]
        [$inst findITerm $pin] connect $net
        if {![dict exists $changed [$net getName]]} {
            dict set changed [$net getName] gained
        }
    }
    set outputs [lmap iterm [$inst getITerms] {
        expr {[$iterm getSigType] in {SIGNAL CLOCK} && [$iterm getIoType] eq "OUTPUT" ? $iterm : [continue]}
    }]
    if {[llength $outputs] != 1} {
        error "eco: $master has [llength $outputs] outputs"
    }
    [lindex $outputs 0] connect [dict get $signals $output]
    $inst setDoNotTouch 1
}

# Move the rewired pins
foreach {name pin net_name} $eco_rewire {
    set iterm [find_iterm $block $name $pin]
    set old [$iterm getNet]
    $iterm disconnect
    $iterm connect [dict get $signals $net_name]
    dict set changed [$old getName] rewired
}
puts "eco: [dict size $placed] gates connected, [dict size $changed] nets changed"

# Destroy the changed nets' wires
set rerouted 0
foreach name [dict keys $changed] {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr rerouted
    }
}
puts "eco: wires of $rerouted changed nets destroyed"
global_route -end_incremental -verbose

# Route in detail
# Detailed routing of an ECO can stop with DRT-1231, a pin without an access point, on nets that the ECO did not
# touch. The wires of the nets that the log names there are destroyed too, and routing runs again.
set attempt 0
while {[catch {detailed_route -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
    -top_routing_layer $::env(MAX_ROUTING_LAYER) -output_drc $eco_dir/reports/metal_eco_drc.rpt -verbose 1} message]} {
    incr attempt
    if {![string match *DRT-1231* $message] || $attempt > 3} {
        error $message
    }
    set cleared 0
    set log [open $::env(METAL_ECO_LOG)]
    set tokens {}
    foreach line [split [read $log] \n] {
        if {[string match *DRT-1231* $line]} {
            lappend tokens {*}[regexp -all -inline {[^\s,;:'"()]+} $line]
        }
    }
    close $log
    foreach token $tokens {
        set net [$block findNet $token]
        if {$net eq "NULL" && [regexp {^(.*)/([^/]+)$} $token -> inst_name pin]} {
            set inst [$block findInst $inst_name]
            if {$inst ne "NULL" && [$inst findITerm $pin] ne "NULL"} {
                set net [[$inst findITerm $pin] getNet]
            }
        }
        if {$net ne "" && $net ne "NULL" && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
            dict set changed [$net getName] access
            incr cleared
        }
    }
    if {$cleared == 0} {
        error "eco: DRT-1231 names no net in $::env(METAL_ECO_LOG)"
    }
    puts "eco: DRT-1231, wires of $cleared more nets destroyed, routing again"
}

# Check that no instance was added, removed, moved or resized
set differences 0
set instances [instance_states $block]
foreach name [dict keys $base_instances] {
    if {![dict exists $instances $name]} {
        puts "eco: removed $name"
        incr differences
    } elseif {[dict get $instances $name] ne [dict get $base_instances $name]} {
        puts "eco: changed $name: [dict get $base_instances $name] to [dict get $instances $name]"
        incr differences
    }
}
foreach name [dict keys $instances] {
    if {![dict exists $base_instances $name]} {
        puts "eco: added $name"
        incr differences
    }
}
if {$differences} {
    error "eco: $differences instances differ from the base"
}
puts "eco: all [dict size $instances] instances as in the base"

# Count the rerouted nets and their wire length
set wires [wire_states $block]
set differing 0
foreach name [lsort -unique [concat [dict keys $wires] [dict keys $base_wires]]] {
    if {![dict exists $wires $name] || ![dict exists $base_wires $name] ||
        [dict get $wires $name] ne [dict get $base_wires $name]} {
        incr differing
    }
}
set unrouted {}
set lengths {}
foreach name [dict keys $changed] {
    set wire [[$block findNet $name] getWire]
    if {$wire eq "NULL"} {
        lappend unrouted $name
        continue
    }
    dict set lengths $name [ord::dbu_to_microns [$wire getLength]]
}
if {$unrouted ne ""} {
    error "eco: nets left without wires: $unrouted"
}
set patch_length [tcl::mathop::+ 0.0 {*}[dict values $lengths]]
set base_length 0.0
foreach name [dict keys $changed] {
    if {[dict exists $base_wires $name]} {
        set base_length [expr {$base_length + [ord::dbu_to_microns [lindex [dict get $base_wires $name] 0]]}]
    }
}
puts "eco: [dict size $changed] nets rerouted by the ECO, $differing nets with wires other than the base's"
puts [format "eco: wire length of the new and changed nets %.1f um, %.1f um before the ECO" $patch_length $base_length]

# Write the assignment report
set report [open $eco_dir/reports/spare_assignment.rpt w]
puts $report "REVISION patch from [file tail $::env(METAL_ECO_PATCH)] on $::env(METAL_ECO_BASE)"
puts $report ""
puts $report [format "%-12s %-36s %-20s %9s %9s %9s %9s %9s" role spare master x_um y_um target_x target_y distance]
foreach entry $assignment {
    lassign $entry role name master x y target_x target_y distance
    puts $report [format "%-12s %-36s %-20s %9.3f %9.3f %9.3f %9.3f %9.3f" $role $name $master \
        {*}[lmap dbu [list $x $y $target_x $target_y $distance] {ord::dbu_to_microns $dbu}]]
}
puts $report ""
puts $report [format "%-36s %-8s %10s %10s" net change before_um after_um]
foreach name [lsort [dict keys $changed]] {
    set before 0
    if {[dict exists $base_wires $name]} {
        set before [ord::dbu_to_microns [lindex [dict get $base_wires $name] 0]]
    }
    puts $report [format "%-36s %-8s %10.3f %10.3f" $name [dict get $changed $name] $before [dict get $lengths $name]]
}
puts $report ""
puts $report "load enable: [$load_signal getName] (root [$load_root getName])"
puts $report "nets rerouted by the ECO: [dict size $changed]"
puts $report "nets with wires other than the base's: $differing"
puts $report [format "wire length of the new and changed nets: %.1f um, %.1f um before the ECO" $patch_length \
    $base_length]
close $report

# Check the wiring
drt::check_drc -output_file $eco_dir/reports/metal_eco_check_drc.rpt
check_antennas

# Write the database, the DEF and the netlist without fill and taps
set physical {}
foreach master [lsort -unique [lmap inst [$block getInsts] {[$inst getMaster] getName}]] {
    if {[regexp {^(TAPCELL|FILLER|DECAP)} $master]} {
        lappend physical $master
    }
}
write_db $eco_dir/final/are.odb
write_def $eco_dir/final/are.def
write_verilog -remove_cells $physical $eco_dir/final/are.v
puts "eco: wrote $eco_dir/final/are.odb, are.def and are.v"
