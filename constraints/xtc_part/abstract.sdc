set clock_period 8.4918
set setup_uncertainty 0.25
source constraints/xtc_part/clocks.sdc

# no driving cells here: write_timing_model would count one into every arc
set_load 0.025 [all_outputs]

source constraints/xtc_part/ports.sdc
