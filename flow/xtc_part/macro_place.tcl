# SRAM A on the south edge turned so its pins face north, SRAM B on the north edge as drawn
set block [ord::get_db_block]
set core [$block getCoreArea]
set dbu [$block getDbUnitsPerMicron]
set left [expr {[$core xMin] / double($dbu)}]
set bottom [expr {[$core yMin] / double($dbu)}]
set top [expr {[$core yMax] / double($dbu)}]

foreach {pattern edge orientation} [list $::env(XTC_SRAM_A) south MX $::env(XTC_SRAM_B) north R0] {
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    utl::error FLW 921 "[llength $found] SRAMs match $pattern"
  }
  set inst [lindex $found 0]
  set height [expr {[[$inst getMaster] getHeight] / double($dbu)}]
  set y [expr {$edge eq "south" ? $bottom : $top - $height}]
  place_macro -macro_name [$inst getName] -location [list $left $y] -orientation $orientation -exact
}
