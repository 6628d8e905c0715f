# ARE layout settings of the 1.1875 GHz speed grade, over the common ones

# Synthesis
export SYNTH_VT = RVT LVT SLVT

# Placement
export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* DFF* DHL* DLL* SDFL* SDFH*_L SDFH*_SL ICG*
