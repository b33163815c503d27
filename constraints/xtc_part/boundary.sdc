set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]

# Ring and control outputs drive the top's wires, up to 0.13 pF from partition 3 to the exit stage,
# so their drivers are sized for that load rather than for a neighbour across the channel.
set_load 0.025 [all_outputs]
set_load 0.1 [get_ports {rin_ready rout_valid rout_data[*] rout_head[*] ctl_req_ready ctl_rsp_valid ctl_rsp_data[*]}]

# SRAM read data
# The SRAM's Liberty gives its outputs no capacitance limit, and its tables end at 64 fF.
set_max_capacitance 0.064 [get_pins -hierarchical */A_DOUT*]
