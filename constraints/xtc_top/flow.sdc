source constraints/xtc_top/clocks_core.sdc
set scan_step 0.0
source constraints/xtc_top/clocks_scan.sdc

# test_mode and scan_en stay free here, so that repair sees capture and shift paths too.
# clk and the scan clocks share the clock muxes' outputs but never run at the same time.
set_clock_groups -physically_exclusive -group [get_clocks clk] -group [get_clocks scan_clk*]

source constraints/xtc_top/boundary.sdc
source constraints/xtc_top/ports_data.sdc

# reset and scan data as in func
xtc_budget $outside [expr {0.4 * 8.4918}] [get_ports {rst_n scan_in[*]}] [get_ports {scan_out[*]}]

# the two test controls move at the tester's pace, so they are budgeted against a scan clock here.
# against clk, the free scan_en would ask for a 5,600-flop enable tree within 5 ns.
xtc_budget [at_mean_arrival scan_clk4] 8.0 [get_ports {test_mode scan_en}] {}
