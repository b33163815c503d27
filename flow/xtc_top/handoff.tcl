set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set corner $::env(XTC_CORNER)
set conditions [dict get {slow 1p08V_125C typ 1p20V_25C fast 1p32V_m40C} $corner]
set sram_conditions [dict get {slow 1p08V_125C typ 1p20V_25C fast 1p32V_m55C} $corner]

# this corner's libraries and parasitics only
read_liberty $platform/lib/sg13g2_stdcell_${corner}_$conditions.lib
read_liberty $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x32_c2_bm_bist_${corner}_$sram_conditions.lib
read_liberty $::env(XTC_PART_VIEWS)/xtc_part_$corner.lib
read_db $::env(XTC_ODB)
read_spef $::env(XTC_SPEF_DIR)/${corner}_$conditions.spef

# The port budgets are read against ideal clocks, so that nothing asks for an arrival before the
# model is written. The model sets port delays, loads and derates aside, but an arrival asked for
# earlier keeps each output net's reduced model with the constraints' load (run T12 at the typical
# corner, 0.075 ns more from clk to cin_ready).
read_sdc constraints/xtc_top/func.sdc
set_propagated_clock [all_clocks]

# the chip adds its own source latency
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name xtc_top_$corner -cell_name xtc_top $::env(XTC_OUT)/xtc_top_$corner.lib

if {$corner ne "typ"} {
  exit
}
set lef_file $::env(XTC_OUT)/xtc_top.lef
write_abstract_lef -bloat_occupied_layers $lef_file

# The abstract covers every layer over the whole bounding box, the FFT block's notch included.
# Each cover becomes the L of the die, and an OVERLAP shape gives the chip the same outline.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set outline {}
set points [[$block getDieAreaPolygon] getPoints]
for {set index 0} {$index < [$points size]} {incr index} {
  set point [$points get $index]
  lappend outline [format %.3f [expr {double([$point getX]) / $dbu}]] [format %.3f [expr {double([$point getY]) / $dbu}]]
}
if {[lrange $outline 0 1] eq [lrange $outline end-1 end]} {
  set outline [lrange $outline 0 end-2]
}
if {[llength $outline] != 12} {
  utl::error FLW 926 "die outline has [expr {[llength $outline] / 2}] corners, not the L's 6"
}
set handle [open $lef_file r]
set lef [read $handle]
close $handle
if {![regexp {\n  SIZE (\S+) BY (\S+) ;} $lef -> width height]} {
  utl::error FLW 927 "$lef_file gives no size"
}
set cover "RECT  0 0 $width $height ;"
set covers [llength [regexp -all -inline -- [string map {. \\.} $cover] $lef]]
set lef [string map [list $cover "POLYGON $outline ;"] $lef]
if {$covers == 0 || ![regsub {\n  END\nEND xtc_top\n} $lef "\n    LAYER OVERLAP ;\n     POLYGON $outline ;\n  END\nEND xtc_top\n" lef]} {
  utl::error FLW 928 "$lef_file has no obstruction over the whole die to shape as the L"
}
set handle [open $lef_file w]
puts -nonewline $handle $lef
close $handle
puts "abstract: $covers layers shaped as the L of $outline"
