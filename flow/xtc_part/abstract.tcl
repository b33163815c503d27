set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set corner $::env(XTC_CORNER)
set conditions [dict get {slow 1p08V_125C typ 1p20V_25C fast 1p32V_m40C} $corner]
set sram_conditions [dict get {slow 1p08V_125C typ 1p20V_25C fast 1p32V_m55C} $corner]

read_liberty $platform/lib/sg13g2_stdcell_${corner}_$conditions.lib
read_liberty build/xtc_part/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_${corner}_$sram_conditions.lib
read_db $::env(XTC_ODB)
read_sdc constraints/xtc_part/abstract.sdc
source $platform/setRC.tcl
if {[info exists ::env(XTC_SPEF)]} {
  read_spef $::env(XTC_SPEF)
} else {
  estimate_parasitics -placement
}

# a database with a clock tree gives its latency to the views, one without it gives ideal clocks
if {[llength [get_cells -quiet clkbuf_*]]} {
  set_propagated_clock [all_clocks]
}

# the top adds its own source latency
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name xtc_part_$corner -cell_name xtc_part $::env(XTC_ABSTRACT)/xtc_part_$corner.lib
write_abstract_lef -bloat_occupied_layers $::env(XTC_ABSTRACT)/xtc_part.lef

# the top places partitions 2 and 3 rotated, which the written abstract does not allow
set lef_file $::env(XTC_ABSTRACT)/xtc_part.lef
set handle [open $lef_file r]
set lef [read $handle]
close $handle
regsub {(\n\s*SIZE [^\n]*;)} $lef "\\1\n  SYMMETRY X Y R90 ;" lef
set handle [open $lef_file w]
puts -nonewline $handle $lef
close $handle
