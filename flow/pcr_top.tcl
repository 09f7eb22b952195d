set memories {RM_IHPSG13_2P_512x32_c2_bm_bist}
set blocks {pcr_slice}

# FLOORPLAN
set floorplan_script flow/top_floorplan.tcl
set utilization 0.52                  ;# own cells and stats memories over the core less the slice footprints
set core_margin 7.56
set slice_pattern u_slice_*
set slice_orientation R0              ;# slice pins on the south edge face the spine
set channel 40.0                      ;# plain channel between slices
set stats_master RM_IHPSG13_2P_512x32_c2_bm_bist
set stats_pattern u_stats.u_stats_ram_*.u_macro
set stats_orientation MX              ;# pins face north
set stats_east_band 160.0             ;# stats and record logic east of the memories
set macro_halo 20.0
set spine_least 300.0                 ;# memories, their halo and a logic band above them
set pin_sides {left right top bottom}
set pin_layers {{Metal3} {Metal2 Metal4}} ;# horizontal, vertical

# POWER
set core_strap_layers {TopMetal1 TopMetal2}
set supply_pin_layer TopMetal2
set strap_width 2.2
set strap_pitch 75.6

# ROUTING
set min_routing_layer Metal2
set max_routing_layer TopMetal1

# PLACEMENT
set place_density 0.65
set timing_driven 1
set repair_setup 1
set setup_margin 0.05

# SCAN
set scan_chains {8 core 9 core 10 tap_a 11 tap_b 12 pclk}
set scan_clocks {core core_clk tap_a tap_a_clk tap_b tap_b_clk pclk pclk}
set scan_column 200.0
