# CLOCKS
# The tester shifts every chain at 25 MHz.
create_clock -name core -period 40.0 [get_ports core_clk]
set_clock_uncertainty -setup 1.2 [get_clocks core]
set_clock_uncertainty -hold 0.05 [get_clocks core]

# VARIATION
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# TEST CONTROLS
# Shift selects the scan input of every flop.
set_case_analysis 1 [get_ports scan_en]
# The top bypasses its reset synchronizer in scan mode and the tester keeps the reset released while chains shift.
set_case_analysis 1 [get_ports core_rst_n]

# DRIVERS AND LOADS
# Every slice port faces a spine repeater of the top placed at the pin, which a 4x kit buffer stands for on inputs
# and whose input, with a short stub, is the load on outputs.
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.01 [all_outputs]
set_max_fanout 8 [current_design]

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core]

# SPINE PORTS
# Spine ports keep the functional split of the core period, which the 40 ns shift clock leaves easy.
set spine_inputs [get_ports {req_valid req_lookup req_row* req_tag* req_time* req_bearer* ctl_bucket* res_credit}]
set spine_outputs [get_ports {req_credit bucket_seen* sweep_done res_valid res_loss res_bearer* res_delay* evt_* busy}]
set_input_delay {*}$core_outside -max 6.0 $spine_inputs
set_input_delay {*}$core_outside -min 0.0 $spine_inputs
set_output_delay {*}$core_outside -max 6.0 $spine_outputs
set_output_delay {*}$core_outside -min 0.0 $spine_outputs

# SCAN PORTS
# The tester takes 10 ns at the top's pins and the top's spine up to 6.0 ns more, so 16 ns lie outside the slice.
set_input_delay {*}$core_outside -max 16.0 [get_ports scan_in*]
set_input_delay {*}$core_outside -min 0.0 [get_ports scan_in*]
set_output_delay {*}$core_outside -max 16.0 [get_ports scan_out*]
set_output_delay {*}$core_outside -min 0.0 [get_ports scan_out*]
