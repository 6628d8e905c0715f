Runs
====

One row a run that decided something, in order. Slacks are the worst of the
functional mode at SS for setup and at FF for hold unless the row says
otherwise. Each run has its record in this folder, named in the first column.

=============================== ================== ============ ========== ============== =============================== ============ ===========================
Record                          Stage reached      WNS          TNS        Hold           Overflow                        DRC          Area
=============================== ================== ============ ========== ============== =============================== ============ ===========================
synthesis_first                 synthesis          +15 ps (est) n/a        n/a            n/a                             n/a          18,906 um2 (11,236 SRAM)
placement_first, no regions     placement          -40 ps       -3.1 ns    not repaired   not run                         not run      as synthesized
placement_first, regions        placement          -261 ps      -20.1 ns   not repaired   not run                         not run      as synthesized
placement_first, final          placement          +37.5 ps     0          -6.5 ps        not run                         not run      as synthesized
global_route_first              global route       +16.7 ps     0          -4.5 ps        440 tracks on 388 edges         not run      not recorded
clock_tree_trunk                clock tree         +10.5 ps     0          +9.9 ps        n/a                             n/a          not recorded
global_route_overflow           global route       +7.8 ps      0          +1.8 ps        1 to 55 tracks over reserve     not run      not recorded
route_to_gds_first              GDS                +15.1 ps     0          +8.7 ps        26 edges over reserve           0 (router)   12,789 um2 cells, 11,236 SRAM
signoff_first                   whole sign-off     +22.9 ps     0          +9.6 ps        n/a                             0 (deck)     12,878 um2 cells, 11,236 SRAM
vt_recovery_margin              Vt recovery        +23.3 ps     0          +9.6 ps        n/a                             n/a          12,878 um2 cells, 11,236 SRAM
gate_bench_first                bench on netlist   n/a          n/a        n/a            n/a                             n/a          n/a
signoff_second                  whole sign-off     +23.3 ps     0          +9.6 ps        n/a                             0 (deck)     12,878 um2 cells, 11,236 SRAM
power_grid_drop                 GDS, power, drop   +5.5 ps flow 0          +8.3 ps        67 tracks on 60 edges           0 (router)   not recorded
signoff_third                   whole sign-off     +21.9 ps     0          +9.3 ps        n/a                             0 (deck)     12,878 um2 cells, 11,236 SRAM
rtl_index_range                 synthesis, equiv   +10 ps (est) n/a        n/a            n/a                             n/a          20,895 um2 (11,236 SRAM)
gatesim_cause                   gate simulation    n/a          n/a        n/a            n/a                             n/a          n/a
cell_count                      cell classes       n/a          n/a        n/a            n/a                             n/a          n/a
signoff_release                 whole sign-off     +32.7 ps     0          +9.4 ps        n/a                             0 (deck)     12,660 um2 cells, 11,236 SRAM
hold_buffers_cause              release 1.0 hold   +32.7 ps     0          +9.4 ps        n/a                             n/a          12,660 um2 cells, 11,236 SRAM
hold_buffers_fix, run H2        GDS                +30.2 flow   0          +8.7 ps flow   not recorded                    not recorded 12,162 um2 cells, 11,236 SRAM
signoff_release_1_1             whole sign-off     +39.9 ps     0          +8.2 ps        n/a                             0 (deck)     12,162 um2 cells, 11,236 SRAM
release_1_1_final, run J        GDS                +28.5 flow   0          +11.7 ps flow  not recorded                    0 (router)   12,098 um2 cells, 11,236 SRAM
release_1_1_final, sign-off     whole sign-off     +38.5 ps     0          +11.8 ps       n/a                             0 (deck)     12,098 um2 cells, 11,236 SRAM
throughput_random, model        cycle model        n/a          n/a        n/a            n/a                             n/a          n/a
throughput_random, V1           Vt recovery        -5.2 ps flow unknown    not recorded   not recorded                    not recorded not recorded, 78,374 cells
throughput_random, V2           GDS                +30.2 flow   0          +9.6 ps flow   not recorded                    not recorded 12,259 um2 cells, 11,236 SRAM
throughput_random, V3           whole sign-off     +37.5 ps     0          +10.8 ps       n/a                             0 (deck)     11,160 um2 cells, 11,236 SRAM
throughput_random, V4           GDS                +29.9 flow   0          +9.7 ps flow   not recorded                    not recorded 11,102 um2 cells, 11,236 SRAM
throughput_random, V5           GDS                +21.6 flow   0          +7.6 ps flow   not recorded                    not recorded 11,180 um2 cells, 11,236 SRAM
signoff_release_1_2             whole sign-off     +37.5 ps     0          +10.8 ps       n/a                             0 (deck)     11,160 um2 cells, 11,236 SRAM
queue_depth_beat_major          cycle model        n/a          n/a        n/a            n/a                             n/a          n/a
spare_cells_base, S1            whole sign-off     +37.5 ps     0          +10.2 ps       n/a                             0 (deck)     11,296 um2 cells, 11,236 SRAM
metal_eco_revision, frozen      frozen check fails n/a          n/a        n/a            n/a                             n/a          11,296 um2 cells, 11,236 SRAM
metal_eco_revision, E1          metal-only ECO     +37.5 ps     0          +10.2 ps       n/a                             0 (router)   11,296 um2 cells, 11,236 SRAM
signoff_release_1_3, base       whole sign-off     +37.5 ps     0          +10.2 ps       n/a                             0 (deck)     11,296 um2 cells, 11,236 SRAM
signoff_release_1_3, ECO        whole sign-off     +37.5 ps     0          +10.2 ps       n/a                             0 (deck)     11,296 um2 cells, 11,236 SRAM
speed_grade_layouts, 0          routed, refused    -23.9 flow   not noted  +9.5 ps flow   27 tracks on 23 edges           not recorded not recorded
speed_grade_layouts, 1          GDS, slack and IR  +24.4 ps     0          +10.4 ps       not recorded                    0 (router)   not recorded
speed_grade_layouts, 2          GDS, own checks    +31.7 flow   0          +10.3 ps flow  34 tracks on 34 edges           0 (router)   11,288 um2 cells, 11,236 SRAM
signoff_release_1_4, fast       whole sign-off     +30.9 ps     0          +4.3 ps        n/a                             0 (deck)     11,288 um2 cells, 11,236 SRAM
signoff_release_1_4, base       whole sign-off     +37.5 ps     0          +10.2 ps       n/a                             0 (deck)     11,296 um2 cells, 11,236 SRAM
signoff_release_1_4, ECO        whole sign-off     +37.5 ps     0          +10.2 ps       n/a                             0 (deck)     11,296 um2 cells, 11,236 SRAM
signoff_release_1_4, fast r1    release, time-out  +30.9 ps     0          +4.3 ps        n/a                             0 (deck)     11,288 um2 cells, 11,236 SRAM
signoff_release_1_4, fast r2    release run        +30.9 ps     0          +4.3 ps        n/a                             0 (deck)     11,288 um2 cells, 11,236 SRAM
signoff_release_1_4, base r     release run        +37.5 ps     0          +10.2 ps       n/a                             0 (deck)     11,296 um2 cells, 11,236 SRAM
signoff_release_1_4, ECO r      release run        +37.5 ps     0          +10.2 ps       n/a                             0 (deck)     11,296 um2 cells, 11,236 SRAM
dense_outline_trial, r1 60%     GDS, IR            +29.6 flow   0          +9.1 ps flow   30 tracks on 28 edges           0 (router)   11,207 um2 cells, 11,236 SRAM
dense_outline_trial, r1 62.5%   GDS, IR            +29.2 flow   0          +9.9 ps flow   37 tracks on 36 edges           0 (router)   11,167 um2 cells, 11,236 SRAM
dense_outline_trial, r1 65%     GDS, IR            +30.1 flow   0          +10.3 ps flow  27 tracks on 26 edges           0 (router)   11,153 um2 cells, 11,236 SRAM
dense_outline_trial, r2 60%     GDS, IR            +30.2 flow   0          +11.4 ps flow  44 tracks on 42 edges           0 (router)   11,132 um2 cells, 11,236 SRAM
dense_outline_trial, r2 62.5%   GDS, IR, chosen    +18.5 flow   0          +10.0 ps flow  42 tracks on 40 edges           0 (router)   11,147 um2 cells, 11,236 SRAM
dense_outline_trial, r2 65%     GDS, IR            +25.1 flow   0          +9.6 ps flow   60 tracks on 58 edges           0 (router)   11,102 um2 cells, 11,236 SRAM
dense_outline_layout, A1        sign-off, record   +28.1 ps     0          +10.4 ps       42 tracks on 40 edges           0 (deck)     11,147 um2 cells, 11,236 SRAM
signoff_first_four, dense       whole sign-off     +28.1 ps     0          +10.4 ps       n/a                             0 (deck)     11,147 um2 cells, 11,236 SRAM
signoff_first_four, base        whole sign-off     +37.5 ps     0          +10.2 ps       n/a                             0 (deck)     11,296 um2 cells, 11,236 SRAM
signoff_first_four, fast        whole sign-off     +30.9 ps     0          +4.3 ps        n/a                             0 (deck)     11,288 um2 cells, 11,236 SRAM
signoff_first_four, ECO         whole sign-off     +37.5 ps     0          +10.2 ps       n/a                             0 (deck)     11,296 um2 cells, 11,236 SRAM
repairs_release_1_5, base v1    GDS, hand-off      +30.7 flow   0          +10.3 ps flow  not recorded                    0 (router)   not recorded
repairs_release_1_5, base       GDS                +30.2 flow   0          +10.1 ps flow  not recorded                    0 (router)   not recorded
signoff_release_1_5, base       whole sign-off     +26.4 ps     0          +9.7 ps        n/a                             0 (deck)     11,306 um2 cells, 11,236 SRAM
signoff_release_1_5, ECO        whole sign-off     +26.4 ps     0          +9.7 ps        n/a                             0 (deck)     11,306 um2 cells, 11,236 SRAM
signoff_release_1_5, fast       whole sign-off     +21.1 ps     0          +9.3 ps        n/a                             0 (deck)     11,313 um2 cells, 11,236 SRAM
signoff_release_1_5, dense      whole sign-off     +37.3 ps     0          +10.1 ps       n/a                             0 (deck)     11,172 um2 cells, 11,236 SRAM
=============================== ================== ============ ========== ============== =============================== ============ ===========================

``signoff.csv`` holds the main figures of the latest whole sign-off. The sign-off command writes it when run
with ``--record`` (``make signoff SIGNOFF_FLAGS=--record``), and its record check then holds later runs to
within 2% of it. It is not edited by hand.
