# ARE constraints shared by the modes

# Drive and load the ports
# The block's timing views are written without the driving cell, which would otherwise be counted into every arc.
if {![info exists ::block_views]} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 5 [all_outputs]

# Limit slew and fanout
set_max_transition 250 [current_design]
set_max_fanout 32 [current_design]

# Derate for on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM has a typical view only, so it is derated by 10% instead of 5%
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x128]

# Find the budgets' reference
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set fabric_clock [at_mean_arrival hclk]

# Take the reference at one corner where the layout flow has several loaded
# The sign-off loads one corner a session. With both loaded, the register nearest both corners' means sits between
# them, and a port path reads better than in sign-off. FLOW_BUDGET_CORNER names the corner that the layout of the
# dense outline takes it from instead. A session of one corner takes it as the sign-off does.
if {[info exists ::env(FLOW_BUDGET_CORNER)] && [info commands ::sta::scenes] ne "" && [llength [sta::scenes]] > 1} {
    if {[info commands ::clock_arrival::sinks] eq ""} {
        error "FLOW_BUDGET_CORNER is set, but this tool has no clock arrivals by corner"
    }
    foreach {name clock} {core_clock clk fabric_clock hclk} {
        set found [::clock_arrival::sinks $clock]
        if {[dict size $found] < 2} {
            continue
        }
        if {![dict exists $found $::env(FLOW_BUDGET_CORNER)]} {
            error "FLOW_BUDGET_CORNER names $::env(FLOW_BUDGET_CORNER), which is not loaded"
        }
        set pins [dict get $found $::env(FLOW_BUDGET_CORNER)]
        set mean [::clock_arrival::mean $pins]
        set ranked [lmap {pin time} $pins {list [expr {abs($time - $mean)}] [get_full_name $pin] $pin}]
        set $name [list -clock $clock -reference_pin [lindex [lsort -real -index 0 [lsort -index 1 $ranked]] 0 2]]
    }
}

# Asynchronous core reset
# rst_n reaches only the reset synchronizer and has no clock. Its delay keeps it a timed input, but the bound of
# one core period on its wire replaces the setup check, and its hold check is dropped.
set_input_delay {*}$core_clock 0 [get_ports rst_n]
set_max_delay $core_period -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# Crossings between clk and hclk
# The register handshake's request and acknowledge enter two-flop synchronizers, and its payload holds still while the
# request is up. Bound each crossing path to one core period, so that the payload settles before the synchronized
# request can sample it, and drop its hold check, since the two clocks have no fixed phase.
set core_synchronizers [get_pins {u_cdc.u_request_sync.first_stage*/D}]
set fabric_synchronizers [get_pins {u_cdc.u_acknowledge_sync.first_stage*/D u_cdc.u_ready_sync.first_stage*/D}]
set fabric_payload [get_cells {u_cdc.access_word* u_cdc.access_write* u_cdc.access_wdata*}]
set core_payload [get_cells {u_regs.access_rdata* u_cdc.error*}]
set_max_delay $core_period -ignore_clock_latency -from [get_clocks hclk] -to $core_synchronizers
set_false_path -hold -from [get_clocks hclk] -to $core_synchronizers
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk] -to $fabric_synchronizers
set_false_path -hold -from [get_clocks clk] -to $fabric_synchronizers
set_max_delay $core_period -ignore_clock_latency -from $fabric_payload -to [get_clocks clk]
set_false_path -hold -from $fabric_payload -to [get_clocks clk]
set_max_delay $core_period -ignore_clock_latency -from $core_payload -to [get_clocks hclk]
set_false_path -hold -from $core_payload -to [get_clocks hclk]
