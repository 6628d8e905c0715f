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

# Simulate the netlist bit-parallel
# Each of the 64 lanes of a value holds one value of the 6-bit word, so that one pass evaluates every word. Nets that
# are forced, flop outputs, ports and nets beyond the depth limit take random values, which keeps every check that
# must hold for all values conservative.
set lanes 64
set all_ones [expr {(1 << $lanes) - 1}]
set cell_expressions {}
set forced {}
set memo {}
set leaves {}

proc cell_expression {master pin} {
    global cell_expressions all_ones
    set key $master/$pin
    if {[dict exists $cell_expressions $key]} {
        return [dict get $cell_expressions $key]
    }
    set lib_pin [lindex [get_lib_pins -quiet */$master/$pin] 0]
    set function [expr {$lib_pin eq "" ? "" : [get_property $lib_pin function]}]
    set tokens [regexp -all -inline {[A-Za-z_][A-Za-z0-9_]*|[01]|[!*+^&|()]} $function]
    set expression ""
    set pins {}
    if {[join $tokens ""] eq [string map {" " ""} $function]} {
        foreach token $tokens {
            switch -- $token {
                ! { append expression "~" }
                * - & { append expression " & " }
                + - | { append expression " | " }
                ^ { append expression " ^ " }
                ( - ) { append expression $token }
                0 { append expression 0 }
                1 { append expression $all_ones }
                default {
                    append expression "\$in($token)"
                    lappend pins $token
                }
            }
        }
    }
    set entry [list $expression [lsort -unique $pins]]
    dict set cell_expressions $key $entry
    return $entry
}

proc random_lanes {} {
    set value 0
    for {set part 0} {$part < 4} {incr part} {
        set value [expr {($value << 16) | int(rand() * 65536)}]
    }
    return $value
}

proc net_value {net {depth 0}} {
    global forced memo leaves all_ones
    set name [$net getName]
    if {[dict exists $forced $name]} {
        return [dict get $forced $name]
    }
    if {[dict exists $memo $name]} {
        return [dict get $memo $name]
    }
    set value ""
    set driver [$net getFirstOutput]
    if {$driver ne "NULL" && $depth < 40} {
        set inst [$driver getInst]
        lassign [cell_expression [[$inst getMaster] getName] [[$driver getMTerm] getName]] expression pins
        set known [expr {$expression ne ""}]
        foreach pin $pins {
            set iterm [$inst findITerm $pin]
            if {$iterm eq "NULL" || [$iterm getNet] eq "NULL" || [$iterm getIoType] ne "INPUT"} {
                set known 0
            }
        }
        if {$known} {
            foreach pin $pins {
                set in($pin) [net_value [[$inst findITerm $pin] getNet] [expr {$depth + 1}]]
            }
            set value [expr "($expression) & $all_ones"]
        }
    }
    if {$value eq ""} {
        if {![dict exists $leaves $name]} {
            dict set leaves $name [random_lanes]
        }
        set value [dict get $leaves $name]
    }
    dict set memo $name $value
    return $value
}

# Evaluate nets under a forcing; the random leaves stay until the next round
proc simulate {nets forcing} {
    global forced memo
    set forced $forcing
    set memo {}
    return [lmap net $nets {net_value $net}]
}

proc new_round {} {
    global leaves
    set leaves {}
}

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

# Gather the register's next values and outputs and the word bits
set width [dict get $eco_function width]
set register_d {}
set register_q {}
for {set bit 0} {$bit < $width} {incr bit} {
    set name [format [dict get $eco_function register] $bit]
    lappend register_d [[find_iterm $block $name D] getNet]
    lappend register_q [[find_iterm $block $name QN] getNet]
}
set word_forcing {}
for {set bit 0} {$bit < [dict get $eco_function word_bits]} {incr bit} {
    set pattern 0
    for {set lane 0} {$lane < $lanes} {incr lane} {
        if {($lane >> $bit) & 1} {
            set pattern [expr {$pattern | (1 << $lane)}]
        }
    }
    set net [[find_iterm $block [format [dict get $eco_function word_register] $bit] QN] getNet]
    dict set word_forcing [$net getName] [expr {~$pattern & $all_ones}]
}
set rounds 32
expr {srand(1)}

# Find the load enable
# Candidates are the nets in the cone of every bit's next value, buffers and inverters aside. The load enable holds
# every bit at one value and loads every bit without regard to the register's outputs at the other.
proc forcing_of {nets value} {
    set forcing {}
    foreach net $nets {
        dict set forcing [$net getName] $value
    }
    return $forcing
}

new_round
simulate [list [lindex $register_d 0]] {}
set common [lreverse [dict keys $memo]]
foreach net [lrange $register_d 1 end] {
    simulate [list $net] {}
    set common [lmap name $common {expr {[dict exists $memo $name] ? $name : [continue]}}]
}
set candidates {}
foreach name $common {
    set net [$block findNet $name]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
        continue
    }
    lassign [cell_expression [[[$driver getInst] getMaster] getName] [[$driver getMTerm] getName]] expression pins
    if {[llength $pins] > 1} {
        lappend candidates $net
    }
}
set held_q [forcing_of $register_q 0]
set set_q [forcing_of $register_q $all_ones]
set load_net ""
foreach net $candidates {
    foreach hold {0 1} {
        set hold_value [expr {$hold ? $all_ones : 0}]
        set load_value [expr {$hold ? 0 : $all_ones}]
        set passed 1
        for {set round 0} {$round < 8 && $passed} {incr round} {
            new_round
            set held [simulate $register_d [dict create [$net getName] $hold_value]]
            set outputs [lmap q $register_q {net_value $q}]
            foreach d $held q $outputs {
                if {$d != (~$q & $all_ones)} {
                    set passed 0
                }
            }
            set low [simulate $register_d [dict merge $held_q [dict create [$net getName] $load_value]]]
            set high [simulate $register_d [dict merge $set_q [dict create [$net getName] $load_value]]]
            if {$low ne $high} {
                set passed 0
            }
        }
        if {$passed} {
            set load_net $net
            set load_sense [expr {1 - $hold}]
            break
        }
    }
    if {$load_net ne ""} {
        break
    }
}
if {$load_net eq ""} {
    error "eco: no load enable found among [llength $candidates] nets; the register may be clock gated"
}
puts "eco: load enable [$load_net getName], high to load: $load_sense, from [llength $candidates] candidates"

# Pick the load enable's net
# The search walks up the enable's buffers and inverters to their root, and takes the net that is high to load
# nearest to the register.
proc follower_input {net} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
        return {}
    }
    set inst [$driver getInst]
    lassign [cell_expression [[$inst getMaster] getName] [[$driver getMTerm] getName]] expression pins
    if {[llength $pins] != 1} {
        return {}
    }
    return [list [[$inst findITerm [lindex $pins 0]] getNet] [string match "*~*" $expression]]
}

set load_root $load_net
set root_sense $load_sense
while {[set step [follower_input $load_root]] ne ""} {
    lassign $step load_root inverted
    set root_sense [expr {$inverted ? 1 - $root_sense : $root_sense}]
}
set tree [list [list $load_root $root_sense]]
for {set index 0} {$index < [llength $tree]} {incr index} {
    lassign [lindex $tree $index] net sense
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] ne "INPUT"} {
            continue
        }
        set inst [$iterm getInst]
        foreach output [$inst getITerms] {
            if {[$output getIoType] eq "OUTPUT" && [$output getNet] ne "NULL"} {
                set step [follower_input [$output getNet]]
                if {$step ne "" && [[lindex $step 0] getName] eq [$net getName]} {
                    lappend tree [list [$output getNet] [expr {[lindex $step 1] ? 1 - $sense : $sense}]]
                }
            }
        }
    }
}
set register_x 0
set register_y 0
foreach q $register_q {
    lassign [[$q getFirstOutput] getAvgXY] ok x y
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
    error "eco: the load enable [$load_root getName] has no net that is high to load"
}
set load_forcing [dict create [$load_root getName] [expr {$root_sense ? $all_ones : 0}]]
set hold_forcing [dict create [$load_root getName] [expr {$root_sense ? 0 : $all_ones}]]
puts "eco: load enable root [$load_root getName], [llength $tree] nets in its tree, [$load_signal getName] taken"

# Check the base
# On a load, words above the last one decode to 0 on every bit, so the D inputs carry the RTL's value and not its
# complement, and the words below it, and no others, reach the data.
set words_before [dict get $eco_function words_before]
set known_words [expr {(1 << $words_before) - 1}]
set reached 0
for {set round 0} {$round < $rounds} {incr round} {
    new_round
    set values [simulate $register_d [dict merge $word_forcing $load_forcing]]
    if {$round == 0} {
        set first $values
    }
    set bit 0
    foreach value $values start $first {
        if {$value & ~$known_words} {
            error [format "eco: bit %d of the register loads other than 0 at words 0x%x, which the RTL leaves at 0" \
                $bit [expr {$value & ~$known_words & $all_ones}]]
        }
        set reached [expr {$reached | ($value ^ $start)}]
        incr bit
    }
}
if {$reached != $known_words} {
    error [format "eco: the register's data is reached at words 0x%x and not 0x%x; the word polarity differs" \
        $reached $known_words]
}
puts "eco: base checked, $rounds rounds of 64 words: words 0 to [expr {$words_before - 1}] read data, all others 0"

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

# Check the patched next values
# On a load the new word reads the value on every bit and every other word reads as before; while the register
# holds, every bit keeps its value.
set value [dict get $eco_function value]
set word [dict get $eco_function word]
set old_d $register_d
set new_d {}
for {set bit 0} {$bit < $width} {incr bit} {
    lappend new_d [[find_iterm $block [format [dict get $eco_function register] $bit] D] getNet]
}
set word_lane [expr {1 << $word}]
for {set round 0} {$round < $rounds} {incr round} {
    new_round
    set values [simulate [concat $old_d $new_d] [dict merge $word_forcing $load_forcing]]
    for {set bit 0} {$bit < $width} {incr bit} {
        set before [lindex $values $bit]
        set after [lindex $values [expr {$width + $bit}]]
        set expected [expr {(($value >> $bit) & 1) ? $word_lane : 0}]
        set others [expr {~$word_lane & $all_ones}]
        if {($after & $others) != ($before & $others) || ($after & $word_lane) != $expected} {
            error "eco: bit $bit of the patched register loads a wrong value"
        }
    }
    set values [simulate $new_d [dict merge $word_forcing $hold_forcing]]
    foreach after $values q $register_q {
        if {$after != (~[net_value $q] & $all_ones)} {
            error "eco: the patched register does not hold at [$q getName]"
        }
    }
}
puts [format "eco: patch checked, %d rounds: word %d loads 0x%08x, other words as before, hold kept" $rounds $word \
    $value]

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
