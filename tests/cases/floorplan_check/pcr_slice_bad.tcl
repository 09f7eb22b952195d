set memories {RM_IHPSG13_1P_512x64_c2_bm_bist}
set blocks {}

# FLOORPLAN
set floorplan_script flow/slice_floorplan.tcl
set utilization 0.60                  ;# cells and banks over the core
set aspect 1.375                      ;# core height over width
set core_margin 7.56
set bank_master RM_IHPSG13_1P_512x64_c2_bm_bist
set bank_pattern u_bank_*.u_macro
set bank_orientations {MX R0 MX R0}   ;# bottom to top, pin edges of each pair face each other
set macro_halo 20.0
set bank_reach 50.0                   ;# read data registers within this distance of the pins
set south_share 0.6                   ;# free height below the lower pair, of what the pairs leave
set pin_sides {bottom}
set pin_layers {{Metal3} {Metal4}}    ;# horizontal, vertical

# POWER
set core_strap_layers {TopMetal1}     ;# Metal5 straps are added over the banks
set supply_pin_layer TopMetal1
set strap_width 2.2
set strap_pitch 75.6

# ROUTING
set min_routing_layer Metal2
set max_routing_layer TopMetal1

# PLACEMENT
set place_density 0.62
set timing_driven 1
set repair_setup 1
set setup_margin 0.05

# SCAN
set scan_chains {0 core 1 core}       ;# chain index and clock domain
set scan_clocks {core core_clk}       ;# clock domain and its port
set scan_column 100.0                 ;# width of one stroke of a chain
