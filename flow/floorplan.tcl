# ARE floorplan

source $::env(FLOW_DIR)/load.tcl
read_verilog $::env(SYNTH_NETLIST)
link_design are
read_sdc $::env(FLOW_SDC)

# Make the die, rows and tracks
source $::env(FLOORPLAN_GEOMETRY)
initialize_floorplan -die_area $die_area -core_area $core_area -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl

# Place each bank's two macros, found by master and bank instance
set block [ord::get_db_block]
foreach slot $macro_slots {
    lassign $slot bank side x y orient
    set pattern [string map [list BANK $bank] $::env(BANK_INSTANCE)]
    set macros {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[[$inst getMaster] getName] eq $::env(MACRO_MASTER) && [regexp $pattern [string map {\\ {}} $name]]} {
            lappend macros $name
        }
    }
    if {[llength $macros] != 2} {
        error "bank $bank has [llength $macros] macros matching $pattern"
    }
    set name [lindex [lsort $macros] [expr {$side eq "west" ? 0 : 1}]]
    place_macro -macro_name $name -location [list $x $y] -orientation $orient
    [$block findInst $name] setPlacementStatus FIRM
    puts "floorplan: bank $bank $side macro $name at $x $y $orient"
}

# Keep each bank's cells in its channel, between the pin edges of its two macros, and each side's read multiplexer
# in the channel of its inner bank
set core [$block getCoreArea]
set halo [ord::microns_to_dbu $::env(MACRO_HALO)]
for {set bank 0} {$bank < 4} {incr bank} {
    set pattern [string map [list BANK $bank] $::env(BANK_INSTANCE)]
    foreach side $::env(SIDE_CHANNELS) {
        lassign [split $side :] prefix inner
        if {$inner == $bank} {
            append pattern "|^$prefix\\."
        }
    }
    set edges {}
    set members {}
    foreach inst [$block getInsts] {
        if {![regexp $pattern [string map {\\ {}} [$inst getName]]]} {
            continue
        }
        if {[[$inst getMaster] isBlock]} {
            lappend edges [[$inst getBBox] xMin] [[$inst getBBox] xMax]
        } else {
            lappend members $inst
        }
    }
    set edges [lsort -integer $edges]

    # Add the cells that drive the bank's SRAM inputs, such as the inverters behind the QN-only flops
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock] || ![regexp $pattern [string map {\\ {}} [$inst getName]]]} {
            continue
        }
        foreach pin [$inst getITerms] {
            set net [$pin getNet]
            if {$net eq "NULL" || ![$pin isInputSignal] || [$net getSigType] ne "SIGNAL"} {
                continue
            }
            set driver [$net getFirstOutput]
            if {$driver ne "NULL" && [lsearch -exact $members [$driver getInst]] < 0} {
                lappend members [$driver getInst]
            }
        }
    }

    set region [odb::dbRegion_create $block "bank${bank}_channel"]
    odb::dbBox_create $region [expr {[lindex $edges 1] + $halo}] [$core yMin] [expr {[lindex $edges 2] - $halo}] [$core yMax]
    set group [odb::dbGroup_create $region "bank${bank}_registers"]
    foreach inst $members {
        $group addInst $inst
    }
    puts "floorplan: bank $bank channel holds [llength $members] cells"
}

# Keep the register file, AHB-Lite slave and crossing in the control strip, west of bank 0
set region [odb::dbRegion_create $block control_strip]
odb::dbBox_create $region [$core xMin] [$core yMin] \
    [expr {[ord::microns_to_dbu [lindex $control_strip 1]] - $halo}] [$core yMax]
set group [odb::dbGroup_create $region control_registers]
set members 0
foreach inst [$block getInsts] {
    foreach prefix $::env(CONTROL_INSTANCES) {
        if {[string match "$prefix.*" [$inst getName]]} {
            $group addInst $inst
            incr members
        }
    }
}
puts "floorplan: control strip holds $members cells"

# Place the pins by edge
source $::env(FLOORPLAN_PINS)

# Cut rows around the macros and add taps
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
    -halo_width_x $::env(MACRO_HALO) -halo_width_y $::env(MACRO_HALO)

# Build the power grid
source $::env(FLOW_DIR)/pdn.tcl

# Save the stage
write_db $::env(RESULTS_DIR)/1_floorplan.odb
write_def $::env(RESULTS_DIR)/1_floorplan.def
