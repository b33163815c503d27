set scan_step 0.0
source constraints/xtc_top/clocks_scan.sdc

# scan capture: the clock muxes pass the scan clocks
set_case_analysis 1 [get_ports test_mode]
# scan flops take D for the capture pulse
set_case_analysis 0 [get_ports scan_en]

source constraints/xtc_top/boundary.sdc
source constraints/xtc_top/ports_scan.sdc
