set clock_period 8.4918
set setup_uncertainty 0.25
source constraints/xtc_part/clocks.sdc

# test_mode and scan_en stay free here, so that repair sees the shift paths too

source constraints/xtc_part/boundary.sdc
source constraints/xtc_part/ports.sdc
