Vt recovery with a cell margin
==============================

The Vt recovery swaps LVT cells with setup slack to their RVT twins on the routed database. It first
guarded only the worst setup slack: a batch was put back only while the worst slack fell under the
margin, and the margin was capped at the worst slack before the swaps (12.6 ps in the layout's own
timing). Swapped cells could therefore end with any slack above 12.6 ps, and thousands of paths were
pulled down near it.

Sign-off's timing of such a path can read worse than the layout's. On the layout of 01:45, whose Vt
recovery kept 9,264 swaps, the layout read +13.0 ps of setup and sign-off read +1.7 ps. The worst path
runs from ``out_ready`` to the enable of a copy of an egress entry's clock gate, a gating check whose
clock arrives at the gate a tree level ahead of the registers::

    Startpoint: out_ready (input port clocked by clk)
    Endpoint: u_egress.g_entry[3].u_entry_gate.u_icg_clone4 (rising clock gating-check end-point clocked by clk)
                                        0.0017   slack (MET)

The recovery now puts back every cell of a batch whose own worst path ends under ``VT_SETUP_MARGIN``,
now 35 ps, and still guards the worst slack as before.

=========================== ================ ================= ==================== =====================
Layout                      Cells swapped    Mix (RVT / LVT)   Layout setup, SS     Sign-off setup, SS
=========================== ================ ================= ==================== =====================
no swaps (first sign-off)   0                80.0% / 20.0%     +15.1 ps             +22.9 ps
worst slack guarded         9,264            91.2% / 8.8%      +13.0 ps             +1.7 ps
35 ps cell margin           7,867            89.5% / 10.5%     +13.1 ps             +23.3 ps
=========================== ================ ================= ==================== =====================

Sign-off figures are from ``signoff run --only slack`` on each layout. Hold at FF reads +9.6 ps on both
swapped layouts, since the swaps leave the fast corner's hold paths as they were. SLVT stays at 0%.
