# ARE scan shift mode

source [file join [file dirname [info script]] are_grade.sdc]

# Core clock, shifting at 100 MHz
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 300 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Fabric clock, shifting at 100 MHz, asynchronous to clk
create_clock -name hclk -period 10000 [get_ports hclk]
set_clock_uncertainty -setup 300 [get_clocks hclk]
set_clock_uncertainty -hold 8 [get_clocks hclk]

source [file join [file dirname [info script]] are_common.sdc]

# Collect the ports of each clock
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 16} {incr chain} {
    lappend core_scan_in "scan_in\[$chain\]"
    lappend core_scan_out "scan_out\[$chain\]"
}
set core_inputs [get_ports [list in_valid in_data* in_flow* in_rank* in_beat* out_ready scan_en {*}$core_scan_in]]
set core_outputs [get_ports [list in_ready out_valid out_data* out_flow* out_beat* out_mask* {*}$core_scan_out]]
set fabric_inputs [get_ports {hresetn hsel haddr* htrans* hwrite hsize* hburst* hprot* hwdata* hready scan_in[16]}]
set fabric_outputs [get_ports {hreadyout hrdata* hresp scan_out[16]}]

# Give every port 30% of the shift period outside
set_input_delay {*}$core_clock -max 3000 $core_inputs
set_input_delay {*}$core_clock -min 0 $core_inputs
set_output_delay {*}$core_clock -max 3000 $core_outputs
set_output_delay {*}$core_clock -min 0 $core_outputs
set_input_delay {*}$fabric_clock -max 3000 $fabric_inputs
set_input_delay {*}$fabric_clock -min 0 $fabric_inputs
set_output_delay {*}$fabric_clock -max 3000 $fabric_outputs
set_output_delay {*}$fabric_clock -min 0 $fabric_outputs

# Leave scan enable free
# scan_en switches between shift and capture in every pattern. Its budget against clk, among the core inputs above,
# also times its paths into the hclk registers, since both clocks run in phase in this mode.
