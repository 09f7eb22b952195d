set memories {RM_IHPSG13_1P_512x64_c2_bm_bist}
set blocks {}

# FLOORPLAN
set floorplan_script flow/slice_floorplan.tcl
set utilization 0.53                  ;# cells and banks over the core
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
set max_routing_layer Metal5

# PLACEMENT
set place_density 0.62
set timing_driven 1
set repair_setup 1
set setup_margin 0.05

# SCAN
set scan_chains {0 core 1 core}       ;# chain index and clock domain
set scan_clocks {core core_clk}       ;# clock domain and its port
set scan_column 100.0                 ;# width of one stroke of a chain

# CLOCK TREE
set repair_corners {slow fast}
set port_buffer sg13g2_buf_2
set dont_use_cells {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_sdfrbp_2 sg13g2_antennanp
  sg13g2_fill_* sg13g2_decap_*}
set tree_buffers {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set tree_cluster_size 8               ;# the kit's fanout limit binds the leaves too
set tree_max_skew 0.12                ;# of the slice's 0.35 ns: the local gates add their own delay behind it, and routing and derates add more
set bank_skew_limit 0.10              ;# bank clock pins against the registers' mean
set bank_route_drift 0.07             ;# registers' clock, placed estimate less extracted (slice, release 1.2)
set tree_setup_margin 0.05
set extracted_cap_factors {slow 1.12 fast 0.88}   ;# sign-off's corners of the nominal extraction rules
set routed_hold_margin 0.0            ;# the repair pads narrow ends for coupling by itself on extracted routes
set hold_margin 0.10                  ;# SRAM inputs need it at the fast corner
set bank_clock_buffer sg13g2_buf_1

# GLOBAL ROUTE
set layer_adjustments {Metal2 0.30 Metal3 0.30 Metal4 0.15 Metal5 0.15}
set wire_min_areas {Metal2 0.18 Metal3 0.18 Metal4 0.18 Metal5 0.18}   ;# um2: the kit's 0.144 and two via ends of 0.018 beside a 0.2 um wire
set antenna_cell sg13g2_antennanp
set antenna_margin 30
set electrical_margin 20              ;# percent of the slew and load limits kept in hand
set max_wire_length 400              ;# um; longer wires are buffered at placement (0.25 pF from a scan flop cost 1.45 ns)
set area_per_period 20                ;# repairs may buy 1% of the period with 20% of area: the slice has room (166% of its cells free)
set route_setup_floor -0.25           ;# worst setup slack at global route that detailed routing starts from; the four-bank compare reads 0.2 to 0.3 ns worse there than extracted

# FINISH
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
