set_multicycle_path -setup 2 -from [get_clocks launch_clk] -to [get_pins u_block/d]
set_multicycle_path -hold 1 -from [get_clocks launch_clk] -to [get_pins u_block/d]
set_false_path -hold -from [get_ports in]
