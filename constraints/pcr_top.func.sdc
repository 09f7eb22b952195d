# CLOCKS
create_clock -name core -period 7.5 [get_ports core_clk]
create_clock -name tap_a -period 6.399 [get_ports tap_a_clk]
create_clock -name tap_b -period 6.399 [get_ports tap_b_clk]
create_clock -name pclk -period 20.0 [get_ports pclk]

set_clock_uncertainty -setup 0.225 [get_clocks core]
set_clock_uncertainty -setup 0.192 [get_clocks {tap_a tap_b}]
set_clock_uncertainty -setup 0.6 [get_clocks pclk]
set_clock_uncertainty -hold 0.05 [all_clocks]

# VARIATION
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# TEST CONTROLS
# Scan is off in functional mode, so the gates follow their enables and the reset synchronizers drive the resets.
set_case_analysis 0 [get_ports scan_en]
# Reset synchronizer bypass off in functional mode.
set_case_analysis 0 [get_ports scan_mode]

# DRIVERS AND LOADS
# A 4x kit buffer stands for the chip-level repeater in front of each pin, clocks included. The load is one such
# buffer input plus about 100 um of chip-level wire.
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.02 [all_outputs]
set_max_fanout 8 [current_design]

source /opt/signoff/sdc.tcl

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
# Chains 0 to 9 shift on the core clock, 10 and 11 on the taps and 12 on pclk. The ports carry no functional data,
# but their paths exist in this mode, so each keeps a quarter of its clock period outside the block.
set core_chains [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9]}]
set core_chain_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9]}]
set_input_delay {*}$core_outside -max 1.875 $core_chains
set_input_delay {*}$core_outside -min 0.0 $core_chains
set_output_delay {*}$core_outside -max 1.875 $core_chain_outputs
set_output_delay {*}$core_outside -min 0.0 $core_chain_outputs

set_input_delay {*}$tap_a_outside -max 1.6 [get_ports {scan_in[10]}]
set_input_delay {*}$tap_a_outside -min 0.0 [get_ports {scan_in[10]}]
set_output_delay {*}$tap_a_outside -max 1.6 [get_ports {scan_out[10]}]
set_output_delay {*}$tap_a_outside -min 0.0 [get_ports {scan_out[10]}]

set_input_delay {*}$tap_b_outside -max 1.6 [get_ports {scan_in[11]}]
set_input_delay {*}$tap_b_outside -min 0.0 [get_ports {scan_in[11]}]
set_output_delay {*}$tap_b_outside -max 1.6 [get_ports {scan_out[11]}]
set_output_delay {*}$tap_b_outside -min 0.0 [get_ports {scan_out[11]}]

set_input_delay {*}$pclk_outside -max 5.0 [get_ports {scan_in[12]}]
set_input_delay {*}$pclk_outside -min 0.0 [get_ports {scan_in[12]}]
set_output_delay {*}$pclk_outside -max 5.0 [get_ports {scan_out[12]}]
set_output_delay {*}$pclk_outside -min 0.0 [get_ports {scan_out[12]}]

# RESETS
# Resets are asserted at any time and released through a synchronizer in every domain that reads them, so they get
# no input delay. Each is bounded by one period of the fastest clock that samples it, and its removal check is
# dropped because the synchronizer absorbs a release close to the edge.
set_max_delay 7.5 -ignore_clock_latency -from [get_ports core_rst_n]
# Core reset release, no removal check.
set_false_path -hold -from [get_ports core_rst_n]
# Tap A reset into its own synchronizer and into the core one that catches it for the read side of its FIFO.
set_max_delay 6.399 -ignore_clock_latency -from [get_ports tap_a_rst_n]
# Tap A reset release, no removal check.
set_false_path -hold -from [get_ports tap_a_rst_n]
# Tap B reset into its own synchronizer and into the core one that catches it for the read side of its FIFO.
set_max_delay 6.399 -ignore_clock_latency -from [get_ports tap_b_rst_n]
# Tap B reset release, no removal check.
set_false_path -hold -from [get_ports tap_b_rst_n]
# APB reset into the pclk synchronizer and the core one that returns the handshake to idle.
set_max_delay 7.5 -ignore_clock_latency -from [get_ports presetn]
# APB reset release, no removal check.
set_false_path -hold -from [get_ports presetn]

# CROSSINGS
# The four clocks are unrelated. Every path between two of them ends in a synchronizer first stage or in data that
# a synchronized pointer or handshake qualifies (FIFO words, held APB fields and read data), so each direction
# is bounded by one period of the faster clock, without clock latency, and has no hold check.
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
