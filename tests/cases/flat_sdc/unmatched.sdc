set_multicycle_path -setup 2 -from [get_clocks launch_clk] -through [get_pins u_block/q]
set_multicycle_path -hold 1 -from [get_clocks launch_clk] -through [get_pins u_block/q]
set_false_path -from [get_ports in] -through [get_pins u_block/q]
