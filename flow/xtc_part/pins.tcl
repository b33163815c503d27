# ring in on the east edge, ring out on the west edge
set_io_pin_constraint -region right:* -pin_names [get_ports {rin_*}]
set_io_pin_constraint -region left:* -pin_names [get_ports {rout_*}]

# control, clock, reset and test on the north edge, east of SRAM B and its halo
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set sram_east 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [string match $::env(XTC_SRAM_B) [$inst getName]]} {
    set sram_east [expr {[[$inst getBBox] xMax] / double($dbu)}]
  }
}
if {$sram_east == 0} {
  utl::error FLW 931 "SRAM B ($::env(XTC_SRAM_B)) not found"
}
set pins_west [expr {$sram_east + $::env(XTC_MACRO_HALO)}]
set pins_east [expr {[[$block getDieArea] xMax] / double($dbu)}]
set_io_pin_constraint -region top:$pins_west-$pins_east \
  -pin_names [get_ports {ctl_* clk rst_n part_id[*] test_mode scan_en scan_in[*] scan_out[*]}]
