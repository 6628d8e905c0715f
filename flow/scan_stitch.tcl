# ARE scan stitching by location

source $::env(FLOW_DIR)/load.tcl
read_db $::env(RESULTS_DIR)/3_1_global_place.odb
set block [ord::get_db_block]

# Name the clock port that reaches a flop, through buffers and clock gates
proc clock_port {net} {
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set input [$driver findITerm CLK]
        if {$input eq "NULL"} {
            set input [$driver findITerm A]
        }
        if {$input eq "NULL"} {
            return ""
        }
        set net [$input getNet]
    }
    return ""
}

# Pair each synchronizer's first stage with its second stage, so that a chain never ends on a first stage
set partners {}
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]] && [regexp {^(.*)\.first_stage} [$inst getName] -> prefix]} {
        set second [lmap other [$block getInsts] {
            if {[string match "$prefix.q*" [$other getName]]} { set other } else { continue }
        }]
        if {[llength $second] != 1} {
            error "scan: no single second stage for [$inst getName]"
        }
        dict set partners $inst [lindex $second 0]
    }
}
puts "scan: [dict size $partners] synchronizers kept in stage order"

# Sort the scan flops by clock domain
set core_flops {}
set fabric_flops {}
set second_stages [dict values $partners]
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]] || $inst in $second_stages} {
        continue
    }

    # Leave out spare flops, whose clock pin is tied off
    set clock_driver [[[$inst findITerm CLK] getNet] getFirstOutput]
    if {$clock_driver ne "NULL" && [string match TIE* [[[$clock_driver getInst] getMaster] getName]]} {
        continue
    }
    lassign [$inst getLocation] x y
    set entry [list [list $inst {*}[expr {[dict exists $partners $inst] ? [dict get $partners $inst] : ""}]] $x $y]
    switch [clock_port [[$inst findITerm CLK] getNet]] {
        clk { lappend core_flops $entry }
        hclk { lappend fabric_flops $entry }
        default { error "scan: [$inst getName] is clocked by neither clk nor hclk" }
    }
}
puts "scan: [llength $core_flops] core places, [llength $fabric_flops] fabric places"

# Cut a set of flops into chains along horizontal bands: east in the upper half of a band, back west in the lower
proc band_chains {flops count} {
    set flops [lsort -real -decreasing -index 2 $flops]
    set chains {}
    set total [llength $flops]
    for {set chain 0} {$chain < $count} {incr chain} {
        set band [lrange $flops [expr {$chain * $total / $count}] [expr {($chain + 1) * $total / $count - 1}]]
        set half [expr {[llength $band] / 2}]
        set east [lsort -real -increasing -index 1 [lrange $band 0 [expr {$half - 1}]]]
        set west [lsort -real -decreasing -index 1 [lrange $band $half end]]
        lappend chains [concat {*}[lmap entry [concat $east $west] { lindex $entry 0 }]]
    }
    return $chains
}
set chains [band_chains $core_flops $::env(SCAN_CORE_CHAINS)]
lappend chains {*}[band_chains $fabric_flops 1]

# Stitch: scan_in to the first SI, each QN to the next SI, the last QN to the buffer of scan_out
set chain_file [open $::env(SCAN_CHAIN_FILE) w]
puts $chain_file "chain\tposition\tinstance"
set index 0
foreach chain $chains {
    set previous [[$block findBTerm "scan_in\[$index\]"] getNet]
    if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "scan_in\[$index\]"]
        [$block findBTerm "scan_in\[$index\]"] connect $previous
    }
    set position 0
    foreach inst $chain {
        [$inst findITerm SI] connect $previous
        set previous [[$inst findITerm QN] getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block "[$inst getName].scan"]
            [$inst findITerm QN] connect $previous
        }
        puts $chain_file "$index\t$position\t[string map {\\ {}} [$inst getName]]"
        incr position
    }
    set output [[$block findBTerm "scan_out\[$index\]"] getNet]
    foreach iterm [$output getITerms] {
        if {[$iterm isOutputSignal]} {
            set tie_net [[[$iterm getInst] findITerm A] getNet]
            [[$iterm getInst] findITerm A] connect $previous
        }
    }
    puts "scan: chain $index of [llength $chain] flops"
    incr index
}
close $chain_file

# Remove the tie cell that held the scan outputs low
set ties [$tie_net getITerms]
if {[llength $ties] == 1} {
    odb::dbInst_destroy [[lindex $ties 0] getInst]
    odb::dbNet_destroy $tie_net
}

# Build the scan enable tree
source $::env(FLOW_DIR)/scan_enable_tree.tcl

# Save the stage
write_db $::env(RESULTS_DIR)/3_2_scan_stitch.odb
