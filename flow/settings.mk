# ARE layout settings by stage

# Synthesis
export FLOW_LANES = 8

# Floorplan
export CORE_UTILIZATION = 54
export CORE_MARGIN = 2.16
export BANK_CHANNEL = 16.2
export BANK_GAP = 2.16
export MACRO_MASTER = fakeram_256x128
export MACRO_HALO = 1.08
export BANK_INSTANCE = ^u_bankBANK\.
export CONTROL_INSTANCES = u_ahb u_cdc u_regs

# Scan
export SCAN_TWINS = DFFHQNx1_ASAP7_75t_R:SDFHx1_ASAP7_75t_R DFFHQNx2_ASAP7_75t_R:SDFHx2_ASAP7_75t_R DFFHQNx3_ASAP7_75t_R:SDFHx3_ASAP7_75t_R
export SCAN_CORE_CHAINS = 16

# Placement
export PLACE_DENSITY = 0.62
export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* DFF* DHL* DLL* SDFL* SDFH*_L ICG* *_ASAP7_75t_SL

# Routing
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# Clock tree
export CTS_ROOT_BUFFER = BUFx12f_ASAP7_75t_R
export CTS_BUFFERS = BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12f_ASAP7_75t_R
export CTS_CLUSTER_SIZE = 24
export CTS_CLUSTER_DIAMETER = 40
export HOLD_MARGIN = 10
