source $::env(XTC_FLOORPLAN)
source $::env(XTC_ROOT)/flow/common/scan_replace.tcl

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]

proc xtc_dbu {value} {
  return [expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc xtc_ports {patterns} {
  set found {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    foreach pattern $patterns {
      if {[string match $pattern [$bterm getName]]} {
        lappend found [$bterm getName]
        break
      }
    }
  }
  return [lsort -dictionary $found]
}

# partitions: 0 and 1 along the south edge, 2 and 3 turned up the west edge
set partitions 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "xtc_part"} continue
  if {![regexp {^u_part_([0-3])$} [$inst getName] -> group]} {
    utl::error FLW 941 "unexpected partition instance [$inst getName]"
  }
  lassign $::floorplan(partition,$group) x y orient
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
  incr partitions
}
if {$partitions != 4} {
  utl::error FLW 942 "found $partitions partitions instead of 4"
}

# capture SRAMs in one row under the notch's inner corner, pins facing the input stage
lassign $::floorplan(sram) sram_x sram_y sram_step sram_orient
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "RM_IHPSG13_1P_512x32_c2_bm_bist"} {
    lappend srams [$inst getName]
  }
}
if {[llength $srams] != 4} {
  utl::error FLW 943 "found [llength $srams] capture SRAMs instead of 4"
}
foreach name [lsort -dictionary $srams] {
  place_macro -macro_name $name -location [list $sram_x $sram_y] -orientation $sram_orient -exact
  set sram_x [expr {$sram_x + $sram_step}]
}

# plain channels between facing partitions
foreach side {south west} {
  lassign $::floorplan(channel,$side) x1 y1 x2 y2
  odb::dbBlockage_create $block [xtc_dbu $x1] [xtc_dbu $y1] [xtc_dbu $x2] [xtc_dbu $y2]
}

# the notch belongs to the FFT block: no wire on any layer
lassign $::floorplan(notch) x1 y1 x2 y2
foreach layer [$tech getLayers] {
  if {[$layer getType] ne "ROUTING"} continue
  odb::dbObstruction_create $block $layer [xtc_dbu $x1] [xtc_dbu $y1] [xtc_dbu $x2] [xtc_dbu $y2]
}

# pins, one per track group, from a start point along an edge
proc xtc_place_pins {ports edge start step} {
  set block [ord::get_db_block]
  lassign $::floorplan(notch) notch_x notch_y die_x die_y
  set length 1.0
  set position $start
  foreach name $ports {
    set bterm [$block findBTerm $name]
    if {[llength [$bterm getBPins]]} continue
    switch $edge {
      south {
        set layer Metal2
        set box [list [expr {$position - 0.1}] 0 [expr {$position + 0.1}] $length]
      }
      west {
        set layer Metal3
        set box [list 0 [expr {$position - 0.1}] $length [expr {$position + 0.1}]]
      }
      notch_south {
        set layer Metal2
        set box [list [expr {$position - 0.1}] [expr {$notch_y - $length}] [expr {$position + 0.1}] $notch_y]
      }
      notch_west {
        set layer Metal3
        set box [list [expr {$notch_x - $length}] [expr {$position - 0.1}] $notch_x [expr {$position + 0.1}]]
      }
    }
    set bpin [odb::dbBPin_create $bterm]
    lassign $box x1 y1 x2 y2
    odb::dbBox_create $bpin [[ord::get_db_tech] findLayer $layer] \
      [xtc_dbu $x1] [xtc_dbu $y1] [xtc_dbu $x2] [xtc_dbu $y2]
    $bpin setPlacementStatus FIRM
    set position [expr {$position + $step}]
  }
  return $position
}

proc xtc_on_track {value pitch} {
  return [expr {ceil($value / $pitch - 1e-6) * $pitch}]
}

# tone input on both inner edges of the notch, starting at its corner
lassign $::floorplan(notch) notch_x notch_y die_x die_y
set tone_in [xtc_ports {tin_*}]
set half [expr {[llength $tone_in] / 2}]
xtc_place_pins [lrange $tone_in 0 [expr {$half - 1}]] notch_west [xtc_on_track [expr {$notch_y + 20}] 0.42] 2.52
xtc_place_pins [lrange $tone_in $half end] notch_south [xtc_on_track [expr {$notch_x + 20}] 0.48] 1.92

# tone output on the west edge north of partition 3
lassign $::floorplan(end,west) west_end_y top_y
set last [xtc_place_pins [xtc_ports {tout_*}] west [xtc_on_track [expr {$west_end_y + 10}] 0.42] 0.84]
if {$last > $die_y} {
  utl::error FLW 944 "tout pins run past the north edge"
}

# configuration, clock, reset and test on the south edge of the corner square
lassign $::floorplan(corner) corner_x1 corner_y1 corner_x2 corner_y2
set south [concat [xtc_ports {cin_*}] [xtc_ports {cout_*}] rst_n clk [xtc_ports {scan_clk*}] \
  test_mode scan_en [xtc_ports {scan_in*}] [xtc_ports {scan_out*}]]
set last [xtc_place_pins $south south [xtc_on_track [expr {$corner_x1 + 60}] 0.48] 1.92]
if {$last > $corner_x2} {
  utl::error FLW 945 "south edge pins run out of the corner square"
}

foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  if {[llength [$bterm getBPins]] == 0} {
    utl::error FLW 946 "port [$bterm getName] has no place on an edge"
  }
}
