# ARE synthesis

lassign $argv out_dir lanes sdc
set sources [lrange $argv 3 end]
file mkdir $out_dir

# Read the slow corner, RVT then LVT (and SLVT where the grade's settings name it), with the SRAM last
set platform $::env(FLOW_HOME)/platforms/asap7
set flavours {RVT LVT}
if {[info exists ::env(SYNTH_VT)]} {
    set flavours $::env(SYNTH_VT)
}
foreach vt $flavours {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
    read_liberty $platform/lib/NLDM/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
    read_liberty $platform/lib/NLDM/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
    read_liberty $platform/lib/NLDM/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz
    read_liberty $platform/lib/NLDM/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
}
read_liberty $platform/lib/NLDM/fakeram_256x128.lib

# Read the wires of the process
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt $flavours {
    read_lef $platform/lef/asap7sc7p5t_28_[string range $vt 0 end-2]_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x128.lef

# Bar cells
# Flops are RVT DFFHQNx1 to x3 only, whose scan twins SDFHx1 to x3 the layout swaps in. DFFHQx4 has no scan twin.
set_dont_use {
    *x1p*_ASAP7* *xp*_ASAP7*
    SDF* DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL* DFFHQN*_L DFFHQN*_SL
}

# Keep every register of the text, with its own polarity
set_thread_count 8
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# Keep the side module apart, so that each side's read multiplexer carries its instance's name and can be placed in
# the channel of the inner bank. Flat, it merges into the adder's operand select in the center, and twice the read
# bus then crosses the inner bank.
set_keep_hierarchy -in_place are_side

# Read the design
read_rtl -top are -define ARE_LANES=$lanes $sources
read_sdc -read_dir /opt/signoff $sdc

# Synthesize
synthesize -stages $out_dir/stages
report_results > $out_dir/results.txt
report_cell_usage > $out_dir/cells.txt
report_estimate -path_count 4 > $out_dir/estimate.txt
write_netlist -flat -paths $out_dir/are.v
