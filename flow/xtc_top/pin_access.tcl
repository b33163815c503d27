set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x32_c2_bm_bist_slow_1p08V_125C.lib
read_liberty $::env(XTC_PART_VIEWS)/xtc_part_slow.lib
read_db $::env(XTC_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
source $::env(XTC_ROOT)/flow/xtc_top/fastroute.tcl
set report [open $::env(XTC_REPORT) w]

# the router's access points on every pin; it names each macro pin that no track crosses
utl::teeStringBegin
pin_access
set log [utl::teeStringEnd]
if {![regexp {#macroNoAp\s*=\s*(\d+)} $log -> blind] || ![regexp {#macroValidPlanarAp\s*=\s*(\d+)} $log -> planar]
    || ![regexp {#macroValidViaAp\s*=\s*(\d+)} $log -> via]} {
  utl::error FLW 981 "pin_access printed no macro access summary"
}
puts $report "macro pins without an access point: $blind (valid planar access points $planar, by via $via)"
foreach group {0 1 2 3} {
  set partition [$block findInst u_part_$group]
  set pins 0
  foreach iterm [$partition getITerms] {
    if {[$iterm getSigType] ni {POWER GROUND} && [$iterm getNet] ne "NULL"} {
      incr pins
    }
  }
  set off_track [regexp -all "DRT-0419\[^\n\]*Term u_part_$group/" $log]
  set line "u_part_$group ([$partition getOrient]): $pins connected pins, $off_track with no routing track through their centre"
  puts $report $line
  utl::info FLW 982 $line
}

# global route, and the overflow next to each partition's pin edges
set congestion $::env(XTC_REPORT).congestion
file delete $congestion
utl::teeStringBegin
global_route -allow_congestion -verbose -congestion_report_file $congestion
set log [utl::teeStringEnd]
set markers {}
if {[file exists $congestion]} {
  set text [read [open $congestion]]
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
  utl::info FLW 983 $line
}
puts $report "[llength $markers] global-route overflow markers in the whole top"
foreach line [split $log \n] {
  if {[regexp {^Total|GRT-0018} $line]} {
    puts $report [string trim $line]
  }
}
close $report
if {$blind} {
  utl::error FLW 984 "$blind macro pins have no access point"
}
