# ARE layout settings by stage

# Synthesis
export FLOW_LANES = 8

# Floorplan
# The outline is fixed at RTL freeze, where the frozen netlist filled 54% of the core, so a later RTL change moves
# the utilization and not the outline.
export CORE_WIDTH = 470.448
export CONTROL_WIDTH = 20.034
export CORE_MARGIN = 2.16
export BANK_CHANNEL = 16.2
export BANK_GAP = 2.16
export MACRO_MASTER = fakeram_256x128
export MACRO_HALO = 1.08
export BANK_INSTANCE = ^u_bankBANK\.
export SIDE_CHANNELS = u_side_west:1 u_side_east:3
export CONTROL_INSTANCES = u_ahb u_cdc u_regs

# Power grid
export PDN_M8_PITCH = 10.8
export PDN_M8_OFFSET = 4.0
export PDN_M9_PITCH = 10.8

# Scan
export SCAN_TWINS = DFFHQNx1_ASAP7_75t_R:SDFHx1_ASAP7_75t_R DFFHQNx2_ASAP7_75t_R:SDFHx2_ASAP7_75t_R DFFHQNx3_ASAP7_75t_R:SDFHx3_ASAP7_75t_R
export SCAN_CORE_CHAINS = 16
# The scan enable tree is built by the stitching stage, at most 32 flops a leaf and 16 buffers above each buffer
export SCAN_ENABLE_LEAF_BUFFER = BUFx4_ASAP7_75t_R
export SCAN_ENABLE_LEAF_FANOUT = 32
export SCAN_ENABLE_BUFFER = BUFx12f_ASAP7_75t_R
export SCAN_ENABLE_FANOUT = 16

# Spare cells
# A cluster holds what a metal-only ECO of the register block or a datapath bit would take: decode, a 2:1 multiplexer
# built from AOI22 or OAI22 and an inverter (the library has none), a comparator bit, a new state bit, and buffers
# and inverters to repair its paths. Every input ties low on a tie cell of the cluster, at most 24 a tie cell.
# The plan's section on spare cells derives the set and the pitch.
export SPARE_CELLS = INVx2:3 BUFx2:2 BUFx4:1 NAND2x1:2 NOR2x1:2 AND2x2:1 OR2x2:2 AOI21x1:1 OAI21x1:1 AOI22x1:1 \
    OAI22x1:1 XOR2x1:1 SDFHx1:2
export SPARE_VT = R
export SPARE_TIE_CELL = TIELOx1
export SPARE_TIE_PIN = L
export SPARE_TIE_FANOUT = 24
export SPARE_PITCH = 30
export SPARE_MIN_STRIP = 6
export SPARE_NARROW_LEVELS = 4
export SPARE_WIDE_LEVELS = 3

# Placement
export PLACE_DENSITY = 0.62
# Timed placement and every setup repair (placement, clock tree, routed ECO) give the slack beyond their target back
# for area and power. Without it the placement's repair ended 60 ps over its target and the cell area was 64 um2
# higher (run record of the cell area of release 1.1).
export SPARE_SLACK_FOR_AREA = 1
export PORT_BUFFER = BUFx2_ASAP7_75t_R
export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* DFF* DHL* DLL* SDFL* SDFH*_L ICG* *_ASAP7_75t_SL

# Clock tree
export CTS_TRUNK_BUFFER = BUFx16f_ASAP7_75t_R
export CTS_ROOT_BUFFER = BUFx12f_ASAP7_75t_R
export CTS_BUFFERS = BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12f_ASAP7_75t_R
export CTS_CLUSTER_SIZE = 24
export CTS_CLUSTER_DIAMETER = 40
export CTS_MAX_SKEW = 30
export CTS_GATE_SINKS = 64
export SRAM_CLOCK_BUFFER = BUFx12f_ASAP7_75t_R
# The SRAMs are clocked three buffer delays ahead of their input registers, which covers the SRAM's 50 ps hold time
# (the plan's clocking section derives it).
export SRAM_CLOCK_LEVELS = 4
export CTS_SETUP_MARGIN = 0
export HOLD_MARGIN = 10
# Hold repair may take the kit's delay cells, which the platform bars with every other fractional-drive cell.
# Each gives up to three times a BUFx2's delay.
export HOLD_DELAY_CELLS = HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R

# Routing
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export ROUTE_ADJUSTMENTS = M2-M7 0.25
# Fill each flavour's rows with its own spacers, decap cells of up to 22 sites first, to keep the count of fill
# instances down. Plain fillers of one and two sites alone took 496,000 instances.
export FILL_CELLS = $(foreach vt,R L SL,$(foreach size,x10 x6 x4 x2 x1,DECAP$(size)_ASAP7_75t_$(vt)) \
    FILLER_ASAP7_75t_$(vt) FILLERxp5_ASAP7_75t_$(vt))

# Timing ECO
# The routed setup repair keeps 30 ps in hand, so that the routed block keeps release 1.0's setup slack within 5 ps.
export ECO_SETUP_MARGIN = 30
export ECO_HOLD_MARGIN = 5

# Vt recovery
export VT_SLVT_MAX = 32
export VT_RVT_MIN = 30
export VT_SWAP_SLACK = 40
export VT_SETUP_MARGIN = 35
export VT_BATCH = 2000
