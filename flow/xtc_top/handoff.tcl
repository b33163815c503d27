set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set corner $::env(XTC_CORNER)
set conditions [dict get {slow 1p08V_125C typ 1p20V_25C fast 1p32V_m40C} $corner]
set sram_conditions [dict get {slow 1p08V_125C typ 1p20V_25C fast 1p32V_m55C} $corner]

read_liberty $platform/lib/sg13g2_stdcell_${corner}_$conditions.lib
read_liberty $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x32_c2_bm_bist_${corner}_$sram_conditions.lib
read_liberty $::env(XTC_PART_VIEWS)/xtc_part_$corner.lib
read_db $::env(XTC_ODB)
read_sdc constraints/xtc_top/func.sdc
read_spef $::env(XTC_SPEF)
set_propagated_clock [all_clocks]

# the chip adds its own source latency
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name xtc_top_$corner -cell_name xtc_top $::env(XTC_OUT)/xtc_top_$corner.lib
if {$corner eq "typ"} {
  write_abstract_lef -bloat_occupied_layers $::env(XTC_OUT)/xtc_top.lef
}
