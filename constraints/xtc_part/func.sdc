set clock_period 8.4918
set setup_uncertainty 0.25
source constraints/xtc_part/clocks.sdc

# functional mode, scan and test clocking off
set_case_analysis 0 [get_ports {test_mode scan_en}]

source constraints/xtc_part/boundary.sdc
source constraints/xtc_part/ports.sdc
