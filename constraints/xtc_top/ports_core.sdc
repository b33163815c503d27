source constraints/xtc_top/ports_data.sdc

# reset and test
xtc_budget $outside [expr {0.4 * 8.4918}] [get_ports {rst_n test_mode scan_en scan_in[*]}] [get_ports {scan_out[*]}]

# rst_n is asserted asynchronously and released through a two-stage synchronizer in every level,
# so it is bounded instead of timed as a clocked input: one period lets the release reach the
# top's and all four partitions' synchronizers in the same cycle
set_max_delay 8.4918 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
