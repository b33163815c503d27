source constraints/xtc_top/clocks_core.sdc

# functional mode: the clock muxes pass clk
set_case_analysis 0 [get_ports test_mode]
# scan flops take D and the clock gates follow their enables
set_case_analysis 0 [get_ports scan_en]

source constraints/xtc_top/boundary.sdc
source constraints/xtc_top/ports_core.sdc
