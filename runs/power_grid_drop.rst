Power grid for the 3% drop
==========================

The first run of ``make power-ir`` on the layout of the second whole sign-off gave 61.6 mW at TT over the
workload's sustained window and a static drop of 5.26% on VDD and 3.89% on VSS, against the requirements'
3% per rail. The grid is fed at both ends of each M9 strap, each SRAM carries 5 mW on top of its model's
3 mW, and M8 and M9 take the extraction rules' resistance (0.338 and 0.356 ohm per square).

The drop by place, in mV for VDD, had three bands: the rows along the north edge (up to 36 mV), whose
nearest VDD strap on M8 lay 18.5 um below them, the rows along the south edge (up to 32 mV), and the middle
of the die's height (up to 35 mV), farthest from both ends of the M9 straps. In the rows between M8 straps
the drop was 15 to 24 mV. With the grid fed along the whole length of every M9 strap instead (a scratch run
without parasitics) VDD still dropped 2.79%, so most of the drop lies below M9: the cells' current runs up to
10.8 um along the 0.12 um M5 straps to the nearest M8 strap.

Two grids were built from the floorplan on, each through the whole flow, and measured by the same check:

====================================== ============ ============ ================ ==============================
Grid                                   VDD drop     VSS drop     Setup after ECO  Global route overflow
====================================== ============ ============ ================ ==============================
M8 and M9 pairs every 21.6 um          5.26%        3.89%        +12.6 ps         49 tracks on 48 edges
M8 every 21.6 um, centered; M9 10.8    4.07%        3.99%        +15.2 ps         36 tracks on 36 edges
M8 and M9 pairs every 10.8 um          2.56%        2.49%        +5.5 ps          67 tracks on 60 edges
====================================== ============ ============ ================ ==============================

Setup is the layout's own figure at SS after the routed ECO. No edge was short of tracks in any run, and
detailed routing ended clean. The third grid is the block's: ``PDN_M8_PITCH`` and ``PDN_M9_PITCH`` are 10.8 um,
``PDN_M8_OFFSET`` 4.0 um. Its worst point on both rails is the SRAM ``u_bank2.g_macro[0]`` at (431.3, 46.3)
um, 17.9 mV on VDD::

    power-ir: power at TT over the window: 61.72 mW (internal 44.76, switching 15.92, leakage 1.051)
    power-ir: VDD worst static drop 17.90 mV, 2.56% of 0.7 V, limit 3%: PASS, average drop 7.43 mV
    power-ir: VSS worst static drop 17.40 mV, 2.49% of 0.7 V, limit 3%: PASS, average drop 7.44 mV

The M8 straps over the rows now need twice as many M5 to M8 stacks, which block M6 tracks, and the layout's
setup after the ECO fell from +12.6 to +5.5 ps. The whole sign-off of this grid is in the run record *Third
whole sign-off*.

Bad inputs
----------

The check failed with a missing parasitics file (``POWER_IR_SPEF`` set to a name that does not exist) and with
the grid fed at the south ends alone (VDD 7.77%, VSS 7.30%). With the limit replaced by 6% for a test
(``POWER_IR_LIMIT_PCT=6``) the first layout passed, so the verdict follows the limit.

Left out
--------

The drop is static, at TT only, and current density is not judged. The SRAMs' power comes from the model's
placeholder figures and the specification's 5 mW an SRAM; the nets that the SRAMs drive get no switching
power, and the zero-delay simulation gives no glitch power. 1,650 nets are unknown through the whole window
(such as ``hrdata`` and registers that no reset sets) and count as still.
