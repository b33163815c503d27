source constraints/xtc_top/clocks_core.sdc

# memory test runs on clk through the clock muxes
set_case_analysis 0 [get_ports test_mode]
# scan flops take D and the clock gates follow their enables
set_case_analysis 0 [get_ports scan_en]
# the BIST engine holds A_BIST_EN high for the whole test, so only the BIST port of each capture SRAM is timed
set_case_analysis 1 [get_pins -of_objects [get_cells -hierarchical -filter "ref_name == RM_IHPSG13_1P_512x32_c2_bm_bist"] -filter "name == A_BIST_EN"]

source constraints/xtc_top/boundary.sdc
source constraints/xtc_top/ports_core.sdc
