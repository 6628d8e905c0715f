# ARE power grid

# Connect every supply pin
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Build the core grid: rails on M1 and M2, straps on M5, and an M8 and M9 mesh whose M9 straps are the block's supply pins
# M6 gets no straps. pdngen stacks no via from M5 to M8 through a layer that has straps, and M6 is the only
# horizontal signal layer over the macros, where the bank buses cross.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3

# Repeat the M8 and M9 pairs every 10.8 um. At 21.6 um the drop with the grid fed at the M9 strap ends was 5.3%,
# mostly in the thin M5 straps between M8 pairs and along the M9 straps (runs/power_grid_drop.rst).
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.6 -pitch $::env(PDN_M8_PITCH) -offset $::env(PDN_M8_OFFSET) \
    -extend_to_boundary
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.6 -pitch $::env(PDN_M9_PITCH) -offset 4.0 -extend_to_boundary
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
# Space the V5 to V7 cuts at 78 nm and the V8 cuts at 114 nm, which the kit's spacing rules need
# Keep each M5 to M8 stack to two rows of cuts. A stack as tall as the 1.6 um M8 strap blocks 25 M6 tracks at every
# M5 strap, and M6 is the only horizontal layer over the macros, so full stacks left bands of overflow there.
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch 0.078 -max_rows 2
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Join the core's M5 straps to the macros' M4 supply stripes where they cross
define_pdn_grid -name sram -macro -cells $::env(MACRO_MASTER) -voltage_domains CORE -halo 1.0
add_pdn_connect -grid sram -layers {M4 M5}

pdngen
