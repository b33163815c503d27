set clock_period 20.0
set setup_uncertainty 0.6
source constraints/xtc_part/clocks.sdc

# scan shift on the group's scan clock
set_case_analysis 1 [get_ports {test_mode scan_en}]

source constraints/xtc_part/boundary.sdc
source constraints/xtc_part/ports.sdc
