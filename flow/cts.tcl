# ARE clock tree

source $::env(FLOW_DIR)/load.tcl
read_db $::env(RESULTS_DIR)/3_place.odb
read_sdc $::env(FLOW_SDC)
spare_slack_for_area $::env(SPARE_SLACK_FOR_AREA)
source $platform/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]
set core [$block getCoreArea]

# Estimate clock wires on M5, where the trunk and the tree's upper levels run
set_wire_rc -clock -layer M5

# Find the trunk's stops: the clock pin, the channel of each west bank, and the center between the inner banks
set clock_pin [lindex [[$block findBTerm clk] getBBox] 0]
set stops [list [expr {[$clock_pin xMax] + [ord::microns_to_dbu 2.0]}]]
set channels {}
for {set bank 0} {$bank < 4} {incr bank} {
    set edges {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq $::env(MACRO_MASTER) && [string match "u_bank$bank.*" [$inst getName]]} {
            lappend edges [[$inst getBBox] xMin] [[$inst getBBox] xMax]
        }
    }
    set edges [lsort -integer $edges]
    dict set channels $bank [list [lindex $edges 1] [lindex $edges 2]]
}
foreach bank {0 1} {
    lappend stops [expr {([lindex [dict get $channels $bank] 0] + [lindex [dict get $channels $bank] 1]) / 2}]
}
set center [expr {([lindex [dict get $channels 1] 1] + [lindex [dict get $channels 3] 0]) / 2}]
lappend stops [expr {([lindex $stops end] + $center) / 2}] $center
set trunk_y [expr {([$core yMin] + [$core yMax]) / 2}]

# Take the SRAM clock pins off the clock, so that the builder puts them on no tree of their own
set sram_clocks {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $::env(MACRO_MASTER)} {
        set pin [$inst findITerm clk]
        lappend sram_clocks $pin
        $pin disconnect
    }
}

# Copy each clock gate that drives more than CTS_GATE_SINKS registers, one copy for each slice of its registers
# along the block. A gate placed at the root of a branch spread over the block needs three to four tree levels below
# it, and the builder then delays every ungated register by as much to balance them.
set clones 0
foreach gate [$block getInsts] {
    if {![string match ICG* [[$gate getMaster] getName]]} {
        continue
    }
    set sinks {}
    foreach pin [[[$gate findITerm GCLK] getNet] getITerms] {
        if {[$pin isInputSignal] || [[$pin getMTerm] getSigType] eq "CLOCK"} {
            if {[$pin getInst] ne $gate} {
                lappend sinks [list [lindex [$pin getAvgXY] 1] $pin]
            }
        }
    }
    set slices [expr {([llength $sinks] + $::env(CTS_GATE_SINKS) - 1) / $::env(CTS_GATE_SINKS)}]
    if {$slices < 2} {
        continue
    }
    set sinks [lsort -integer -index 0 $sinks]
    set size [expr {([llength $sinks] + $slices - 1) / $slices}]
    for {set slice 1} {$slice < $slices} {incr slice} {
        set name "[$gate getName]_clone$slice"
        set clone [odb::dbInst_create $block [$gate getMaster] $name]
        # Release the scan enable net, which the stitching stage protects from repair, since the copies lengthen
        # its wire and repair must buffer it
        foreach term {CLK ENA SE} {
            set net [[$gate findITerm $term] getNet]
            $net setDoNotTouch 0
            [$clone findITerm $term] connect $net
        }
        set net [odb::dbNet_create $block ${name}_gated]
        $net setSigType CLOCK
        [$clone findITerm GCLK] connect $net
        set x 0
        set y 0
        set members [lrange $sinks [expr {$slice * $size}] [expr {($slice + 1) * $size - 1}]]
        foreach member $members {
            set pin [lindex $member 1]
            $pin disconnect
            $pin connect $net
            incr x [lindex [$pin getAvgXY] 1]
            incr y [lindex [$pin getAvgXY] 2]
        }
        $clone setLocation [expr {$x / [llength $members]}] [expr {$y / [llength $members]}]
        $clone setPlacementStatus PLACED
        incr clones
    }
    set x 0
    set y 0
    foreach member [lrange $sinks 0 [expr {$size - 1}]] {
        incr x [lindex [[lindex $member 1] getAvgXY] 1]
        incr y [lindex [[lindex $member 1] getAvgXY] 2]
    }
    $gate setLocation [expr {$x / $size}] [expr {$y / $size}]
}
puts "cts: $clones clock gate copies"

# Place the trunk from the clock pin to the center, one buffer at each stop
set net clk
set trunk {}
foreach x $stops {
    set index [llength $trunk]
    set buffer [insert_buffer -buffer_cell $::env(CTS_TRUNK_BUFFER) -net $net \
        -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $trunk_y]] \
        -buffer_name clock_trunk_buffer_$index -net_name clock_trunk_$index]
    set inst [$block findInst [get_full_name $buffer]]
    lappend trunk $inst
    set net [[[$inst findITerm Y] getNet] getName]
}
detailed_placement
foreach inst $trunk {
    set_dont_touch [get_cells [$inst getName]]
    puts "cts: trunk [$inst getName] at [ord::dbu_to_microns [lindex [$inst getLocation] 0]] um"
}

# Build the trees below the trunk's end and from the hclk pin
# The trunk is dont_touch, so the builder starts the core tree at the center and balances the gated branches
# against the rest. Trees built on a net list (-clk_nets) leave the gated branches unbalanced.
clock_tree_synthesis -root_buf $::env(CTS_ROOT_BUFFER) -buf_list $::env(CTS_BUFFERS) \
    -sink_clustering_size $::env(CTS_CLUSTER_SIZE) -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) \
    {*}[clock_tree_bounds $::env(CTS_MAX_SKEW)]
set_propagated_clock [all_clocks]

# Clock each bank's two SRAMs from a buffer of their own in the channel, fed from the register tree
# The buffer's input sits SRAM_CLOCK_LEVELS nets above the leaf net of the bank's address registers. Four levels up,
# the SRAMs are clocked three buffer delays before the registers that drive them, which covers the SRAM's 50 ps hold
# time on every input and gives the read path that much more time.
set sram_buffer [[ord::get_db] findMaster $::env(SRAM_CLOCK_BUFFER)]
set feeds {}
for {set bank 0} {$bank < 4} {incr bank} {
    set pins {}
    foreach pin $sram_clocks {
        if {[string match "u_bank$bank.*" [[$pin getInst] getName]]} {
            lappend pins $pin
        }
    }
    set register [lindex [get_cells -filter "ref_name =~ SDFH*" u_bank$bank.address_q*] 0]
    set feed [[[$block findInst [get_full_name $register]] findITerm CLK] getNet]
    for {set level 0} {$level < $::env(SRAM_CLOCK_LEVELS)} {incr level} {
        set feed [[[[$feed getFirstOutput] getInst] findITerm A] getNet]
    }
    set x 0
    set y 0
    foreach pin $pins {
        set location [$pin getAvgXY]
        incr x [lindex $location 1]
        incr y [lindex $location 2]
    }
    set buffer [odb::dbInst_create $block $sram_buffer bank${bank}_sram_clock_buffer]
    $buffer setLocation [expr {$x / [llength $pins]}] [expr {$y / [llength $pins]}]
    $buffer setPlacementStatus PLACED
    set net [odb::dbNet_create $block bank${bank}_sram_clock]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $feed
    [$buffer findITerm Y] connect $net
    foreach pin $pins {
        $pin connect $net
    }
    puts "cts: bank $bank SRAMs clocked from [$feed getName] through [$buffer getName]"
    lappend feeds $feed
}

# Size up the drivers of the feed nets, which now carry the SRAM buffers too
foreach feed [lsort -unique $feeds] {
    set driver [[$feed getFirstOutput] getInst]
    if {[[$driver getMaster] getName] ne $::env(SRAM_CLOCK_BUFFER)} {
        puts "cts: [$driver getName] sized from [[$driver getMaster] getName] to $::env(SRAM_CLOCK_BUFFER)"
        $driver swapMaster $sram_buffer
    }
}
detailed_placement
global_connect
set_dont_touch [get_cells *_sram_clock_buffer]

# Reorder the scan chains by leaf clock net
source $::env(FLOW_DIR)/scan_reorder.tcl

# Read the constraints again with the tree built, so that the port budgets count from the registers' mean clock arrival
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_skew > $::env(REPORTS_DIR)/4_cts_skew.rpt
report_cts -out_file $::env(REPORTS_DIR)/4_cts_tree.rpt
foreach corner $::env(FLOW_CORNERS) {
    puts "cts: tree built, $corner setup [worst_slack -max -corner $corner] hold [worst_slack -min -corner $corner]"
}
set sram_inputs [get_pins -of_objects [get_cells -filter "ref_name == $::env(MACRO_MASTER)" *] -filter "direction == input"]
report_checks -path_delay min -corner slow -to $sram_inputs -format full_clock_expanded -digits 1 \
    > $::env(REPORTS_DIR)/4_cts_sram_hold.rpt
report_checks -path_delay min -corner fast -to $sram_inputs -format full_clock_expanded -digits 1 \
    >> $::env(REPORTS_DIR)/4_cts_sram_hold.rpt

# Repair limits and setup at the slow corner, then hold at both with the delay cells allowed, and legalize
repair_design
repair_timing -setup -setup_margin $::env(CTS_SETUP_MARGIN)
unset_dont_use $::env(HOLD_DELAY_CELLS)
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
set_dont_use $::env(HOLD_DELAY_CELLS)
detailed_placement
check_placement -verbose

# Save the stage
write_db $::env(RESULTS_DIR)/4_cts.odb
write_def $::env(RESULTS_DIR)/4_cts.def

# Report timing behind the tree
estimate_parasitics -placement
report_checks -path_delay max -fields {cap fanout} -digits 1 > $::env(REPORTS_DIR)/4_cts_paths.rpt
report_checks -path_delay min -digits 1 >> $::env(REPORTS_DIR)/4_cts_paths.rpt
foreach corner $::env(FLOW_CORNERS) {
    puts "cts: $corner setup [worst_slack -max -corner $corner] hold [worst_slack -min -corner $corner]"
}
report_tns
