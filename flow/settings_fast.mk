# ARE layout settings of the 1.1875 GHz speed grade, over the common ones

# Synthesis
export SYNTH_VT = RVT LVT SLVT

# Placement
export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* DFF* DHL* DLL* SDFL* SDFH*_L SDFH*_SL ICG*

# Timing ECO
# The flow reads the port budgets with both corners loaded, and their reference register then sits between the
# corners' mean arrivals, so a port path reads up to 20 ps better than in sign-off, which loads one corner a session
# (run record of the grade's first layouts). The routed setup repair keeps 50 ps in hand here, against 30 ps in the
# 1.0625 GHz grade, so that the port paths keep their margin at sign-off.
export ECO_SETUP_MARGIN = 50
