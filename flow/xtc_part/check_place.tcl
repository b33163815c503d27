set failures {}
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2

read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty build/xtc_part/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib
read_db $::env(XTC_ODB)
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
check_setup -unconstrained_endpoints -no_clock -loops
set setup_log [utl::teeStringEnd]
foreach line [split $setup_log \n] {
  if {[regexp -nocase {unconstrained|unclocked|loop} $line]} {
    lappend failures "check_setup: $line"
  }
}

if {$::env(XTC_LAYOUT)} {
  # macros placed, inside the core, on the grid and apart
  set core [$block getCoreArea]
  set grid [expr {round([[ord::get_db_tech] getManufacturingGrid])}]
  set macros {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      lappend failures "macro $name is [$inst getPlacementStatus]"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      lappend failures "macro $name lies outside the core"
    }
    lassign [$inst getLocation] x y
    if {$x % $grid || $y % $grid} {
      lappend failures "macro $name is off the manufacturing grid"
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
  if {[llength $macros] == 0} {
    lappend failures "no macros"
  }

  # cells legal and clear of the macros
  if {[catch {check_placement -verbose} message]} {
    lappend failures "check_placement: $message"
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
}

if {[llength $failures]} {
  foreach failure [lrange $failures 0 49] {
    puts "FAIL $failure"
  }
  puts "[llength $failures] placement check failures ($::env(XTC_SDC))"
  exit 1
}
puts "placement checks passed ($::env(XTC_SDC))"
