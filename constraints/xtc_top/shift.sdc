set scan_step 4.0
source constraints/xtc_top/clocks_scan.sdc

# scan shift: the clock muxes pass the scan clocks
set_case_analysis 1 [get_ports test_mode]
# scan flops take SCD and the clock gates stay open
set_case_analysis 1 [get_ports scan_en]
# reset stays released while the chains shift: five staggered groups leave it no common window
set_case_analysis 1 [get_ports rst_n]

source constraints/xtc_top/boundary.sdc
source constraints/xtc_top/ports_scan.sdc
