set clock_period 8.4918
set setup_uncertainty 0.25
source constraints/xtc_part/clocks.sdc

# memory test runs on the functional clock with scan off
set_case_analysis 0 [get_ports {test_mode scan_en}]
# the BIST engine holds A_BIST_EN high for the whole test, so only the BIST port of each SRAM is timed
set_case_analysis 1 [get_pins -of_objects [get_cells -hierarchical -filter "ref_name == RM_IHPSG13_1P_512x64_c2_bm_bist"] -filter "name == A_BIST_EN"]

source constraints/xtc_part/boundary.sdc
source constraints/xtc_part/ports.sdc
