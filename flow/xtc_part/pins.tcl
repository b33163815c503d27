# Every pin sits on a 3.36 um pitch, a common multiple of the 0.48 um vertical and 0.42 um horizontal
# tracks, so that its position stays on the top's tracks in R0 and in R270.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {[$die xMax] / double($dbu)}]
set die_height [expr {[$die yMax] / double($dbu)}]
set pitch 3.36

proc xtc_bus {name width} {
  set names {}
  for {set bit 0} {$bit < $width} {incr bit} {
    lappend names "$name\[$bit\]"
  }
  return $names
}

# ring pins, bit for bit at the same height on both short edges, so a link crosses the channel straight
set ring_east [concat rin_valid rin_ready [xtc_bus rin_head 16] [xtc_bus rin_data 128]]
set ring_west [concat rout_valid rout_ready [xtc_bus rout_head 16] [xtc_bus rout_data 128]]
set ring_first [expr {round(($die_height - [llength $ring_east] * $pitch) / 2.0 / $pitch)}]
set slot $ring_first
foreach east $ring_east west $ring_west {
  set y [expr {$slot * $pitch}]
  place_pin -pin_name $east -layer Metal3 -location [list $die_width $y] -pin_size {0.72 0.2} -force_to_die_boundary
  place_pin -pin_name $west -layer Metal3 -location [list 0 $y] -pin_size {0.72 0.2} -force_to_die_boundary
  incr slot
}

# control, clock, reset and test on the north edge, east of SRAM B and its halo
set sram_east 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [string match $::env(XTC_SRAM_B) [$inst getName]]} {
    set sram_east [expr {[[$inst getBBox] xMax] / double($dbu)}]
  }
}
if {$sram_east == 0} {
  utl::error FLW 931 "SRAM B ($::env(XTC_SRAM_B)) not found"
}
set north [concat ctl_req_valid ctl_req_ready [xtc_bus ctl_req_data 77] \
  clk rst_n [xtc_bus part_id 2] test_mode scan_en \
  ctl_rsp_valid ctl_rsp_ready [xtc_bus ctl_rsp_data 64] \
  [xtc_bus scan_in 16] [xtc_bus scan_out 16]]
set north_first [expr {int(ceil(($sram_east + $::env(XTC_MACRO_HALO)) / $pitch))}]
set north_last [expr {$north_first + [llength $north] - 1}]
if {$north_last * $pitch > $die_width - $pitch} {
  utl::error FLW 932 "north edge has room for [expr {int($die_width / $pitch) - $north_first}] pins, [llength $north] needed"
}
set slot $north_first
foreach name $north {
  place_pin -pin_name $name -layer Metal2 -location [list [expr {$slot * $pitch}] $die_height] -pin_size {0.2 0.72} -force_to_die_boundary
  incr slot
}

# nothing is left for the pin placer
set free 0
foreach bterm [$block getBTerms] {
  if {[$bterm getFirstPinPlacementStatus] ne "FIRM" && [$bterm getFirstPinPlacementStatus] ne "LOCKED"} {
    incr free
  }
}
if {$free} {
  utl::error FLW 933 "$free partition pins left unplaced"
}
