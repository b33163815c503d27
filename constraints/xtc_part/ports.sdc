source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# ring and control links
set link_inputs [get_ports {rin_valid rin_data[*] rin_head[*] rout_ready ctl_req_valid ctl_req_data[*] ctl_rsp_ready}]
set link_outputs [get_ports {rin_ready rout_valid rout_data[*] rout_head[*] ctl_req_ready ctl_rsp_valid ctl_rsp_data[*]}]
set link_budget [expr {0.6 * $clock_period}]
set_input_delay {*}$outside -max $link_budget $link_inputs
set_input_delay {*}$outside -min 0.0 $link_inputs
set_output_delay {*}$outside -max $link_budget $link_outputs
set_output_delay {*}$outside -min 0.0 $link_outputs

# reset, ring position and test
set static_inputs [get_ports {rst_n part_id[*] test_mode scan_en scan_in[*]}]
set static_outputs [get_ports {scan_out[*]}]
set static_budget [expr {0.4 * $clock_period}]
set_input_delay {*}$outside -max $static_budget $static_inputs
set_input_delay {*}$outside -min 0.0 $static_inputs
set_output_delay {*}$outside -max $static_budget $static_outputs
set_output_delay {*}$outside -min 0.0 $static_outputs

# rst_n is asserted asynchronously and released through the two-stage synchronizer, so it is
# bounded to one period instead of being timed as a clocked input, and has no hold check
set_max_delay $clock_period -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
