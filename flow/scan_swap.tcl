# ARE scan flop swap

source $::env(FLOW_DIR)/load.tcl
read_db $::env(RESULTS_DIR)/1_floorplan.odb

# Replace each flop by its scan twin under the same name and nets
set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [$block findNet scan_en]
set swapped 0
foreach pair $::env(SCAN_TWINS) {
    lassign [split $pair :] plain scan
    set twin [$db findMaster $scan]
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne $plain} {
            continue
        }
        set name [$inst getName]
        set group [$inst getGroup]
        set nets {}
        foreach term {CLK D QN} {
            dict set nets $term [[$inst findITerm $term] getNet]
        }
        odb::dbInst_destroy $inst
        set inst [odb::dbInst_create $block $twin $name]
        # Put the twin back into the flop's placement group, which the new instance does not inherit
        if {$group ne "NULL"} {
            $group addInst $inst
        }
        dict for {term net} $nets {
            if {$net ne "NULL"} {
                [$inst findITerm $term] connect $net
            }
        }
        [$inst findITerm SE] connect $scan_enable
        incr swapped
    }
}
puts "scan: $swapped flops swapped for their scan twins"

# Refuse a flop that has no scan twin
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isSequential] && ![$master isBlock] && ![string match SDFH* [$master getName]] && ![string match ICG* [$master getName]]} {
        error "scan: [$inst getName] is a [$master getName], which has no scan twin"
    }
}

global_connect
# Save the stage
write_db $::env(RESULTS_DIR)/2_scan.odb
