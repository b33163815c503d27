set failures {}
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_lib $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib

read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $sram_lib/RM_IHPSG13_1P_512x32_c2_bm_bist_slow_1p08V_125C.lib
read_liberty $::env(XTC_PART_VIEWS)/xtc_part_slow.lib
read_db $::env(XTC_ODB)
source $::env(XTC_FLOORPLAN)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# constraints that match nothing
utl::teeStringBegin
read_sdc $::env(XTC_SDC)
set sdc_log [utl::teeStringEnd]
foreach line [split $sdc_log \n] {
  if {[string match "*WARNING STA*" $line] || [string match "*ERROR*" $line]} {
    lappend failures "sdc: $line"
  }
}

# unconstrained endpoints
utl::teeStringBegin
check_setup -verbose -unconstrained_endpoints -no_clock -loops
set setup_log [utl::teeStringEnd]
foreach line [split $setup_log \n] {
  if {[regexp -nocase {unconstrained|unclocked|loop} $line]} {
    lappend failures "check_setup: $line"
  }
}

# macros placed, inside the die and clear of the notch, on the grid and apart
set die [$block getDieArea]
lassign $::floorplan(notch) notch_x1 notch_y1 notch_x2 notch_y2
set grid [expr {round([[ord::get_db_tech] getManufacturingGrid])}]
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} continue
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend failures "macro $name is [$inst getPlacementStatus]"
  }
  if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
    lappend failures "macro $name lies outside the die"
  }
  if {[$box xMax] > round($notch_x1 * $dbu) && [$box yMax] > round($notch_y1 * $dbu)} {
    lappend failures "macro $name reaches into the notch"
  }
  lassign [$inst getLocation] x y
  if {$x % $grid || $y % $grid} {
    lappend failures "macro $name is off the manufacturing grid"
  }
  set orient [$inst getOrient]
  if {($orient in {R90 R270 MXR90 MYR90} && ![$master getSymmetryR90]) ||
      ($orient in {MX R180 MYR90 MXR90} && ![$master getSymmetryX]) ||
      ($orient in {MY R180 MYR90 MXR90} && ![$master getSymmetryY])} {
    lappend failures "macro $name has orientation $orient, which its LEF does not allow"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
        [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      lappend failures "macro $name overlaps [$other getName]"
    }
  }
  lappend macros $inst
}
if {[llength $macros] != 8} {
  lappend failures "[llength $macros] macros instead of 4 partitions and 4 capture SRAMs"
}

# cells legal, clear of the macros and the notch
if {[catch {check_placement -verbose} message]} {
  lappend failures "check_placement: $message"
}
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {[$box xMax] > round($notch_x1 * $dbu) && [$box yMax] > round($notch_y1 * $dbu)} {
    lappend failures "cell [$inst getName] lies in the notch"
  }
}

# every supply pin on its net, and each net a connected grid
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ni {POWER GROUND}} continue
    set net [$iterm getNet]
    set expected [expr {[$iterm getSigType] eq "POWER" ? "VDD" : "VSS"}]
    if {$net eq "NULL" || [$net getName] ne $expected} {
      lappend failures "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on $expected"
    }
  }
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} {
    lappend failures "grid $net: $message"
  }
}

# slow corner figures, for the record
source $platform/setRC.tcl
estimate_parasitics -placement
puts "figures ($::env(XTC_SDC)): setup WNS [format %.3f [sta::time_sta_ui [sta::worst_slack_cmd max]]] ns, TNS [format %.3f [sta::time_sta_ui [sta::total_negative_slack_cmd max]]] ns,\
  hold WNS [format %.3f [sta::time_sta_ui [sta::worst_slack_cmd min]]] ns"

if {[llength $failures]} {
  foreach failure [lrange $failures 0 49] {
    puts "FAIL $failure"
  }
  puts "[llength $failures] placement check failures ($::env(XTC_SDC))"
  exit 1
}
puts "placement checks passed ($::env(XTC_SDC))"
