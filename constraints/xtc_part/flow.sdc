set clock_period 8.4918
set setup_uncertainty 0.25
source constraints/xtc_part/clocks.sdc

# test_mode and scan_en stay free here, so that repair sees the shift paths too

source constraints/xtc_part/boundary.sdc
source constraints/xtc_part/ports.sdc

# The SRAMs' hold time grows with their input slew, which routing raises: inputs that the flow
# repaired with 0.05 ns to spare missed by 0.15 ns at sign-off (run P5). Repair here sees 0.25 ns.
set_clock_uncertainty -hold 0.25 [get_pins -hierarchical */A_CLK]
