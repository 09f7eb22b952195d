set memories {RM_IHPSG13_2P_512x32_c2_bm_bist}
set blocks {pcr_slice}
set block_views views                 ;# the routed slice's hand-off views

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

# CLOCK TRUNK
set gate_master sg13g2_slgcp_1
set gate_pattern u_clkctl.*           ;# the six regional gates; the tap and APB gates sit elsewhere
set gate_origin {24.0 30.24}          ;# lowest gate of the column beside the core clock pin
set gate_pitch 7.56                   ;# two rows between gates, enable logic to the east of each
set trunk_buffer sg13g2_buf_16
set trunk_step 300.0                  ;# between buffers along a branch
set slice_lane 12.0                   ;# slice branches run this far below the slices' south edge
set pad_cells {sg13g2_dlygate4sd3_1 0.56 sg13g2_dlygate4sd1_1 0.17 sg13g2_buf_2 0.08} ;# and their delay at slow
set latency_tolerance 0.03            ;# of a branch's mean against the common target, slow corner
set sram_clock_buffer sg13g2_buf_1
set free_buffer sg13g2_buf_4          ;# in front of the registers straight on a tap or APB clock
set scan_enable_buffer sg13g2_buf_2   ;# one for the column's gates, one for their enable registers

# CLOCK TREE
set repair_corners {slow fast}
set dont_use_cells {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_sdfrbp_2 sg13g2_antennanp
  sg13g2_fill_* sg13g2_decap_*}
set tree_buffers {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set tree_cluster_size 8               ;# the kit's fanout limit binds the leaves too
set tree_max_skew 0.15                ;# inside one branch, of the 0.2 ns between the top's branches
# Left to itself at 7.5 ns, the tree builder aimed at sharper edges than at 8.333 ns (70 against 86 ps at the
# stats registers) and took three times as many 16x leaf buffers, which cost 2.5 mW at full load.
set tree_max_slew 0.1                 ;# ns at register clock pins, about release 1.2's edges
set sram_skew_limit 0.10              ;# stats memory clock pins against the register target
set read_register_pattern {u_stats.p2_read_q*}  ;# registers of the stats memories' read data
set sram_read_lead 0.09              ;# read port clock pins may lead the register target by this much, inside the share
set read_register_lag 0.12            ;# their clock after the register target: one leaf buffer, as the 0.7 ns skew allows
set read_register_buffer sg13g2_buf_2
set tree_setup_margin 0.05
set repair_margin 15                  ;# percent of the slew and load limits
# The trees of scan_mode and scan_en are repaired on wires estimated again once their case is lifted. On wires
# estimated under the case they went unrepaired: scan_mode across 5.5 mm of the derivative (run r18), scan_en into
# tap B's reset synchronizer here (2.615 ns against 2.507 ns at sign-off, run r20).
set case_tree_repair 1
set hold_margin 0.10                  ;# SRAM inputs need it at the fast corner
set insertion_limit 5.1
set core_skew_limit 0.7
set tap_insertion_limit 2.7
set tap_skew_limit 0.5

# GLOBAL ROUTE
# Metal3 and Metal5 are the only horizontal layers below TopMetal2 and carry the spine's east-west buses, so they
# keep more of their tracks than Metal2, which serves the pin access of the dense rows.
set layer_adjustments {Metal2 0.30 Metal3 0.15 Metal4 0.15 Metal5 0.05 TopMetal1 0.10}
set antenna_cell sg13g2_antennanp
set fanout_limit 8                    ;# the kit's, diodes included
set antenna_margin 30
set route_setup_floor -0.10           ;# worst setup slack at global route that detailed routing starts from
set extracted_cap_factors {slow 1.12 fast 0.88}   ;# sign-off's corners of the nominal extraction rules
set routed_hold_margin 0.0            ;# the repair pads narrow ends for coupling by itself on extracted routes

# FINISH
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
