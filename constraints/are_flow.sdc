# ARE layout flow constraints

source [file join [file dirname [info script]] are_func.sdc]

# Free scan enable, so that the shift paths get hold repair in the functional clocks. Sign-off holds it by case analysis in both modes.
unset_case_analysis [get_ports scan_en]

# Scan enable switches only between bursts of the 10 ns shift clock. Hold its tree to half that period, not to the core cycle,
# and drop its hold check into hclk, whose phase to clk is not fixed.
set_max_delay 5000 -from [get_ports scan_en]
set_false_path -hold -from [get_ports scan_en] -to [get_clocks hclk]

# Close the clock crossings 60 ps inside their bound of one core period. Bounded paths carry no clock uncertainty,
# and the routed crossing paths came out as the block's worst in the shift mode, so the layout keeps them as far
# from their bound as the register paths are from the clock edge.
set_max_delay [expr {$core_period - 60}] -ignore_clock_latency -from [get_clocks hclk] -to $core_synchronizers
set_max_delay [expr {$core_period - 60}] -ignore_clock_latency -from [get_clocks clk] -to $fabric_synchronizers
set_max_delay [expr {$core_period - 60}] -ignore_clock_latency -from $fabric_payload -to [get_clocks clk]
set_max_delay [expr {$core_period - 60}] -ignore_clock_latency -from $core_payload -to [get_clocks hclk]
