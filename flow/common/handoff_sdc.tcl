set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set srams $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
set design $::env(XTC_DESIGN)
set mode $::env(XTC_MODE)

# All three corners are loaded, so that a port budget refers to the register nearest the
# tree's mean arrival at every corner rather than at one.
define_corners slow typ fast
foreach {corner cells memory} {slow 1p08V_125C 1p08V_125C typ 1p20V_25C 1p20V_25C fast 1p32V_m40C 1p32V_m55C} {
  read_liberty -corner $corner $platform/lib/sg13g2_stdcell_${corner}_$cells.lib
  if {$design eq "xtc_top"} {
    read_liberty -corner $corner $srams/RM_IHPSG13_1P_512x32_c2_bm_bist_${corner}_$memory.lib
    read_liberty -corner $corner $::env(XTC_PART_VIEWS)/xtc_part_$corner.lib
  } else {
    read_liberty -corner $corner $srams/RM_IHPSG13_1P_512x64_c2_bm_bist_${corner}_$memory.lib
  }
}
read_db $::env(XTC_ODB)
foreach {corner cells} {slow 1p08V_125C typ 1p20V_25C fast 1p32V_m40C} {
  read_spef -corner $corner $::env(XTC_SPEF_DIR)/${corner}_$cells.spef
}

source scripts/sdc_exceptions.tcl

# the budgets measure the tree only once it counts as built
set ::clock_tree_built 1
read_sdc_exceptions constraints/$design/$mode.sdc

# partition pins only with -through, which the flat netlist keeps
set partitions [get_cells -quiet -filter "ref_name == xtc_part" *]
if {[llength $partitions]} {
  set problems [block_endpoints $partitions]
  foreach problem $problems { puts "Error: $problem" }
  if {[llength $problems]} { exit 1 }
}

# write_sdc states no units, so the file is written in ns and pF and says so on its first line
set_cmd_units -time ns -capacitance pF
set sdc_file $::env(XTC_OUT)/${design}_$mode.sdc
write_sdc -no_timestamp -digits 6 $sdc_file
set handle [open $sdc_file r]
set constraints [read $handle]
close $handle
set handle [open $sdc_file w]
puts $handle "set_units -time ns -capacitance pF"
puts -nonewline $handle $constraints
close $handle
