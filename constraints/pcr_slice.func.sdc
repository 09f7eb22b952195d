# CLOCKS
create_clock -name core -period 7.5 [get_ports core_clk]
set_clock_uncertainty -setup 0.225 [get_clocks core]
set_clock_uncertainty -hold 0.05 [get_clocks core]

# VARIATION
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# TEST CONTROLS
# Scan is off in functional mode, so every flop takes its functional input.
set_case_analysis 0 [get_ports scan_en]

# DRIVERS AND LOADS
# Every slice port faces a spine repeater of the top placed at the pin, which a 4x kit buffer stands for on inputs
# and whose input, with a short stub, is the load on outputs.
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.01 [all_outputs]
set_max_fanout 8 [current_design]

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core]

# SPINE PORTS
# Requests run from the dispatcher and results to the stats merge along up to 4.5 mm of spine in one cycle. Of the
# 7.275 ns left after setup uncertainty, the top gets 6.0 ns, which leaves the slice 1.275 ns for its port buffer,
# a short wire to the boundary flop and setup. The top cannot give more: its side of the slice outputs into the
# dispatcher's credit counters had 0.15 ns to spare at 7.5 ns. No hold credit is taken
# for the top's wire, so the boundary flops keep their margin against the skew between levels.
set spine_inputs [get_ports {req_valid req_lookup req_row* req_tag* req_time* req_bearer* ctl_bucket* res_credit}]
set spine_outputs [get_ports {req_credit bucket_seen* sweep_done res_valid res_loss res_bearer* res_delay* evt_* busy}]
set_input_delay {*}$core_outside -max 6.0 $spine_inputs
set_input_delay {*}$core_outside -min 0.0 $spine_inputs
set_output_delay {*}$core_outside -max 6.0 $spine_outputs
set_output_delay {*}$core_outside -min 0.0 $spine_outputs

# RESET
# The reset is released by the top's synchronizer beside the clock root and crosses the spine like a request.
# Inside the slice it fans out to every flop through about five buffer levels (fanout 8), so the slice keeps
# 3.275 ns of the 7.275 ns and the top gets 4.0 ns.
set_input_delay {*}$core_outside -max 4.0 [get_ports core_rst_n]
set_input_delay {*}$core_outside -min 0.0 [get_ports core_rst_n]

# SCAN PORTS
# Chains shift on the core clock and cross the spine like the other ports, so they keep the same split.
set_input_delay {*}$core_outside -max 6.0 [get_ports scan_in*]
set_input_delay {*}$core_outside -min 0.0 [get_ports scan_in*]
set_output_delay {*}$core_outside -max 6.0 [get_ports scan_out*]
set_output_delay {*}$core_outside -min 0.0 [get_ports scan_out*]
