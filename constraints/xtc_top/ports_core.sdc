source constraints/xtc_top/ports_data.sdc

# reset and test
xtc_budget $outside [expr {0.4 * 8.4918}] [get_ports {rst_n test_mode scan_en scan_in[*]}] [get_ports {scan_out[*]}]
