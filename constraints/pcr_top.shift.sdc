# CLOCKS
# The tester shifts every chain at 25 MHz.
create_clock -name core -period 40.0 [get_ports core_clk]
create_clock -name tap_a -period 40.0 [get_ports tap_a_clk]
create_clock -name tap_b -period 40.0 [get_ports tap_b_clk]
create_clock -name pclk -period 40.0 [get_ports pclk]

set_clock_uncertainty -setup 1.2 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# VARIATION
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# TEST CONTROLS
# Shift holds every clock gate open through its test enable and selects the scan input of every flop.
set_case_analysis 1 [get_ports scan_en]
# The reset synchronizers pass their reset pins straight through in scan mode.
set_case_analysis 1 [get_ports scan_mode]
# The tester keeps every reset released while the chains shift, so the bypassed resets are static here.
set_case_analysis 1 [get_ports core_rst_n]
# Tap A reset released during shift, as the core reset.
set_case_analysis 1 [get_ports tap_a_rst_n]
# Tap B reset released during shift, as the core reset.
set_case_analysis 1 [get_ports tap_b_rst_n]
# APB reset released during shift, as the core reset.
set_case_analysis 1 [get_ports presetn]

# DRIVERS AND LOADS
# A 4x kit buffer stands for the chip-level repeater in front of each pin, clocks included. The load is one such
# buffer input plus about 100 um of chip-level wire.
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.02 [all_outputs]
set_max_fanout 8 [current_design]

source /opt/signoff/sdc.tcl

# FUNCTIONAL PORTS
# Functional ports keep their functional budgets, which the 40 ns shift clock leaves easy.

# TAP A
set tap_a_outside [at_mean_arrival tap_a]
set_input_delay {*}$tap_a_outside -max 2.9 [get_ports tap_a_t*]
set_input_delay {*}$tap_a_outside -min 0.4 [get_ports tap_a_t*]

# TAP B
set tap_b_outside [at_mean_arrival tap_b]
set_input_delay {*}$tap_b_outside -max 2.9 [get_ports tap_b_t*]
set_input_delay {*}$tap_b_outside -min 0.4 [get_ports tap_b_t*]

# DELAY RECORDS
set core_outside [at_mean_arrival core]
set_output_delay {*}$core_outside -max 4.2 [get_ports rec_t*]
set_output_delay {*}$core_outside -min 0.0 [get_ports rec_t*]

# APB
set pclk_outside [at_mean_arrival pclk]
set apb_inputs [get_ports {apb_paddr* apb_psel apb_penable apb_pwrite apb_pwdata*}]
set apb_outputs [get_ports {apb_prdata* apb_pready apb_pslverr}]
set_input_delay {*}$pclk_outside -max 8.0 $apb_inputs
set_input_delay {*}$pclk_outside -min 0.0 $apb_inputs
set_output_delay {*}$pclk_outside -max 8.0 $apb_outputs
set_output_delay {*}$pclk_outside -min 0.0 $apb_outputs

# SCAN PORTS
# The tester launches and samples scan data a quarter period (10 ns) from its clock edge. Chains 0 to 9 shift on
# the core clock, 10 and 11 on the taps and 12 on pclk.
set core_chains [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9]}]
set core_chain_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9]}]
set_input_delay {*}$core_outside -max 10.0 $core_chains
set_input_delay {*}$core_outside -min 0.0 $core_chains
set_output_delay {*}$core_outside -max 10.0 $core_chain_outputs
set_output_delay {*}$core_outside -min 0.0 $core_chain_outputs

set_input_delay {*}$tap_a_outside -max 10.0 [get_ports {scan_in[10]}]
set_input_delay {*}$tap_a_outside -min 0.0 [get_ports {scan_in[10]}]
set_output_delay {*}$tap_a_outside -max 10.0 [get_ports {scan_out[10]}]
set_output_delay {*}$tap_a_outside -min 0.0 [get_ports {scan_out[10]}]

set_input_delay {*}$tap_b_outside -max 10.0 [get_ports {scan_in[11]}]
set_input_delay {*}$tap_b_outside -min 0.0 [get_ports {scan_in[11]}]
set_output_delay {*}$tap_b_outside -max 10.0 [get_ports {scan_out[11]}]
set_output_delay {*}$tap_b_outside -min 0.0 [get_ports {scan_out[11]}]

set_input_delay {*}$pclk_outside -max 10.0 [get_ports {scan_in[12]}]
set_input_delay {*}$pclk_outside -min 0.0 [get_ports {scan_in[12]}]
set_output_delay {*}$pclk_outside -max 10.0 [get_ports {scan_out[12]}]
set_output_delay {*}$pclk_outside -min 0.0 [get_ports {scan_out[12]}]

# CROSSINGS
# The clocks stay unrelated in shift, and the functional crossings keep their functional bounds. The chains never
# cross a domain, so no shift path is covered here.
set_max_delay 6.399 -ignore_clock_latency -from [get_clocks tap_a] -to [get_clocks core]
# Tap A to core, no hold check across unrelated clocks.
set_false_path -hold -from [get_clocks tap_a] -to [get_clocks core]
# Core to tap A: the read pointer and the core reset state.
set_max_delay 6.399 -ignore_clock_latency -from [get_clocks core] -to [get_clocks tap_a]
# Core to tap A, no hold check across unrelated clocks.
set_false_path -hold -from [get_clocks core] -to [get_clocks tap_a]
# Tap B to core, as tap A.
set_max_delay 6.399 -ignore_clock_latency -from [get_clocks tap_b] -to [get_clocks core]
# Tap B to core, no hold check across unrelated clocks.
set_false_path -hold -from [get_clocks tap_b] -to [get_clocks core]
# Core to tap B, as tap A.
set_max_delay 6.399 -ignore_clock_latency -from [get_clocks core] -to [get_clocks tap_b]
# Core to tap B, no hold check across unrelated clocks.
set_false_path -hold -from [get_clocks core] -to [get_clocks tap_b]
# APB request and held fields into the core.
set_max_delay 7.5 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks core]
# APB to core, no hold check across unrelated clocks.
set_false_path -hold -from [get_clocks pclk] -to [get_clocks core]
# Acknowledge, read data and core reset state back into pclk.
set_max_delay 7.5 -ignore_clock_latency -from [get_clocks core] -to [get_clocks pclk]
# Core to APB, no hold check across unrelated clocks.
set_false_path -hold -from [get_clocks core] -to [get_clocks pclk]

# GRAY CODES
# Gray pointers and drop counts can change on every source edge, so the bits of one value must reach the first
# stage within a tap period (6.4 ns) less the tap skew (0.5 ns), or a sample could mix two values. 5.0 ns leaves
# 0.9 ns of margin.
set_max_delay 5.0 -ignore_clock_latency -from [get_clocks tap_a] -to [get_pins {*u_sync_tap_a_wr_ptr.stage1_q*/D}]
# Tap B write pointer, as tap A.
set_max_delay 5.0 -ignore_clock_latency -from [get_clocks tap_b] -to [get_pins {*u_sync_tap_b_wr_ptr.stage1_q*/D}]
# Read pointers into both taps, held to the same bound as the write pointers.
set_max_delay 5.0 -ignore_clock_latency -from [get_clocks core] -to [get_pins {*u_sync_rd_ptr.stage1_q*/D}]
# Tap A drop count, Gray coded, as the write pointer.
set_max_delay 5.0 -ignore_clock_latency -from [get_clocks tap_a] -to [get_pins {*u_sync_tap_a_drop.stage1_q*/D}]
# Tap B drop count, Gray coded, as the write pointer.
set_max_delay 5.0 -ignore_clock_latency -from [get_clocks tap_b] -to [get_pins {*u_sync_tap_b_drop.stage1_q*/D}]
