set clock_period 8.4918
set setup_uncertainty 0.25
source constraints/xtc_part/clocks.sdc

# Views are characterized in functional mode. With test_mode free, rst_n would carry the reset
# bypass tree to every flop as a 3.6 ns setup arc, which exists only at the scan clocks' 20 ns.
set_case_analysis 0 [get_ports test_mode]

# no driving cells here: write_timing_model would count one into every arc
set_load 0.025 [all_outputs]

source constraints/xtc_part/ports.sdc
