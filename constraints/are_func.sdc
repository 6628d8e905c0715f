# ARE functional mode

source [file join [file dirname [info script]] are_grade.sdc]

# Core clock of the speed grade
create_clock -name clk -period $core_period [get_ports clk]
set_clock_uncertainty -setup $core_setup_uncertainty [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Fabric clock, 250 MHz, asynchronous to clk
create_clock -name hclk -period 4000 [get_ports hclk]
set_clock_uncertainty -setup 120 [get_clocks hclk]
set_clock_uncertainty -hold 8 [get_clocks hclk]

# Hold scan enable low in functional operation
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] are_common.sdc]

# Ingress from the crossbar
set_input_delay {*}$core_clock -max 425 [get_ports {in_valid in_data* in_flow* in_rank* in_beat*}]
set_input_delay {*}$core_clock -min 0 [get_ports {in_valid in_data* in_flow* in_rank* in_beat*}]
set_output_delay {*}$core_clock -max 425 [get_ports in_ready]
set_output_delay {*}$core_clock -min 0 [get_ports in_ready]

# Egress to the port-buffer row
set_input_delay {*}$core_clock -max 375 [get_ports out_ready]
set_input_delay {*}$core_clock -min 0 [get_ports out_ready]
set_output_delay {*}$core_clock -max 375 [get_ports {out_valid out_data* out_flow* out_beat* out_mask*}]
set_output_delay {*}$core_clock -min 0 [get_ports {out_valid out_data* out_flow* out_beat* out_mask*}]

# AHB-Lite, with hresetn as one of its inputs
set_input_delay {*}$fabric_clock -max 2000 [get_ports {hresetn hsel haddr* htrans* hwrite hsize* hburst* hprot* hwdata* hready}]
set_input_delay {*}$fabric_clock -min 0 [get_ports {hresetn hsel haddr* htrans* hwrite hsize* hburst* hprot* hwdata* hready}]
set_output_delay {*}$fabric_clock -max 2000 [get_ports {hreadyout hrdata* hresp}]
set_output_delay {*}$fabric_clock -min 0 [get_ports {hreadyout hrdata* hresp}]

# Scan ports, with chain 16 on the fabric clock
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 16} {incr chain} {
    lappend core_scan_in "scan_in\[$chain\]"
    lappend core_scan_out "scan_out\[$chain\]"
}
set_input_delay {*}$core_clock -max 300 [get_ports [list scan_en {*}$core_scan_in]]
set_input_delay {*}$core_clock -min 0 [get_ports [list scan_en {*}$core_scan_in]]
set_output_delay {*}$core_clock -max 300 [get_ports $core_scan_out]
set_output_delay {*}$core_clock -min 0 [get_ports $core_scan_out]
set_input_delay {*}$fabric_clock -max 300 [get_ports {scan_in[16]}]
set_input_delay {*}$fabric_clock -min 0 [get_ports {scan_in[16]}]
set_output_delay {*}$fabric_clock -max 300 [get_ports {scan_out[16]}]
set_output_delay {*}$fabric_clock -min 0 [get_ports {scan_out[16]}]
