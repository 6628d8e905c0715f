# ARE global placement

source $::env(FLOW_DIR)/load.tcl
read_db $::env(RESULTS_DIR)/2_1_spares.odb
read_sdc $::env(FLOW_SDC)
source $platform/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)

# Spread the cells, weighting nets by timing
spare_slack_for_area $::env(SPARE_SLACK_FOR_AREA)
global_placement -timing_driven -density $::env(PLACE_DENSITY)

# Save the stage
write_db $::env(RESULTS_DIR)/3_1_global_place.odb
