set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x32_c2_bm_bist_slow_1p08V_125C.lib
read_liberty $::env(XTC_PART_VIEWS)/xtc_part_slow.lib
read_db $::env(XTC_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
source $::env(XTC_ROOT)/flow/xtc_top/fastroute.tcl

# the router's access points on every partition pin, the turned ones against the upright ones
pin_access
set report [open $::env(XTC_REPORT) w]
set failed 0
foreach group {0 1 2 3} {
  set partition [$block findInst u_part_$group]
  set pins 0
  set blind {}
  foreach iterm [$partition getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} || [$iterm getNet] eq "NULL"} continue
    incr pins
    if {[llength [$iterm getPrefAccessPoints]] == 0} {
      lappend blind [[$iterm getMTerm] getName]
    }
  }
  set line "u_part_$group ([$partition getOrient]): $pins connected pins, [llength $blind] without an access point"
  puts $report $line
  utl::info FLW 981 $line
  foreach name [lrange $blind 0 19] {
    puts $report "  $name"
  }
  incr failed [llength $blind]
}

# global route, and the overflow next to each partition's pin edges
global_route -allow_congestion -congestion_report_file $::env(XTC_REPORT).congestion
set markers {}
if {[file exists $::env(XTC_REPORT).congestion]} {
  set text [read [open $::env(XTC_REPORT).congestion]]
  foreach {match x1 y1 x2 y2} [regexp -all -inline {bbox = \(\s*([-\d.]+),\s*([-\d.]+)\)\s*-\s*\(\s*([-\d.]+),\s*([-\d.]+)\)} $text] {
    lappend markers [list $x1 $y1 $x2 $y2]
  }
}
foreach group {0 1 2 3} {
  set box [[$block findInst u_part_$group] getBBox]
  set margin 50.0
  set near 0
  foreach marker $markers {
    lassign $marker x1 y1 x2 y2
    if {$x2 >= [$box xMin] / double($dbu) - $margin && $x1 <= [$box xMax] / double($dbu) + $margin &&
        $y2 >= [$box yMin] / double($dbu) - $margin && $y1 <= [$box yMax] / double($dbu) + $margin} {
      incr near
    }
  }
  set line "u_part_$group: $near global-route overflow markers within 50 um"
  puts $report $line
  utl::info FLW 982 $line
}
puts $report "[llength $markers] overflow markers in the whole top"
close $report
if {$failed} {
  utl::error FLW 983 "$failed partition pins have no access point"
}
