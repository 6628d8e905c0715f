# ARE layout settings of the dense outline, over the common ones

# Floorplan
# The trial of the dense outline fixed it at 62.5% starting utilization of release 1.2's netlist with its scan twins
# (21,331 um2 in the synthesis report, SRAMs included). The plan's section on the dense outline derives the width,
# and the run record of the trial gives the reason for the choice.
export CORE_WIDTH = 385.344

# Placement
# About 0.05 over the center's routed cell density, 71% in the trial
export PLACE_DENSITY = 0.76

# Timing ECO
# Take the port budgets' reference at the slow corner alone, as the sign-off does, so that the routed setup repair
# keeps the common 30 ps margin on the port paths too
export FLOW_BUDGET_CORNER = slow
