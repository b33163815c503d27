source $::env(XTC_FLOORPLAN)

# the kit has no taps: only remove rows under the macros, a narrow halo and the slivers between halos
cut_rows -halo_width_x 10 -halo_width_y 10 -row_min_width 20

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# the channels between facing partitions stay plain: no rows, so no rails without cells
foreach side {south west} {
  lassign $::floorplan(channel,$side) x1 y1 x2 y2
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box xMin] >= round($x1 * $dbu) - 1 && [$box xMax] <= round($x2 * $dbu) + 1 &&
        [$box yMin] >= round($y1 * $dbu) - 1 && [$box yMax] <= round($y2 * $dbu) + 1} {
      odb::dbRow_destroy $row
    }
  }
}

# the legal site nearest a point, on a row that can hold the cell
proc xtc_site_near {x y width} {
  set best {}
  foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    if {[$box xMax] - [$box xMin] < $width} continue
    set site [[$row getSite] getWidth]
    set row_x [expr {min(max($x, [$box xMin]), [$box xMax] - $width)}]
    set row_x [expr {[$box xMin] + (($row_x - [$box xMin]) / $site) * $site}]
    set distance [expr {abs($row_x - $x) + abs([$box yMin] - $y)}]
    if {$best eq "" || $distance < [lindex $best 0]} {
      set best [list $distance $row_x [$box yMin] [$row getOrient]]
    }
  }
  return [lrange $best 1 end]
}

proc xtc_fix_cell {inst x y} {
  set width [[$inst getMaster] getWidth]
  lassign [xtc_site_near $x $y $width] site_x site_y orient
  $inst setOrient $orient
  $inst setLocation $site_x $site_y
  $inst setPlacementStatus FIRM
}

# Each group's clock mux sits outside its partition's clock pin, group 4's at the clock port.
# A partition's clock pin is 0.17 pF of its own wire and two root buffers, which an sg13g2_mux2_1
# drove with 1.02 ns of slew and 0.87 ns of delay at the slow corner (run T11), 1.3 ns later than the
# top's registers. The muxes are twice as strong, and each partition's pin gets a buffer of its own.
set clearance [expr {round(14 * $dbu)}]
set mux_master [[ord::get_db] findMaster sg13g2_mux2_2]
set pin_buffer sg13g2_buf_16
for {set group 0} {$group < 5} {incr group} {
  set muxes {}
  foreach inst [$block getInsts] {
    if {[string match "u_clock_mux_${group}*" [$inst getName]] && ![[$inst getMaster] isBlock]} {
      lappend muxes $inst
    }
  }
  if {[llength $muxes] != 1} {
    utl::error FLW 951 "[llength $muxes] cells for clock mux $group"
  }
  set mux [lindex $muxes 0]
  $mux swapMaster $mux_master

  if {$group < 4} {
    set partition [$block findInst u_part_$group]
    set pin [[$partition findITerm clk] getBBox]
    set part [$partition getBBox]
    set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
    set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
    set to_north [expr {abs([$part yMax] - $y)}]
    set to_east [expr {abs([$part xMax] - $x)}]
    if {$to_north <= $to_east} {
      set y [expr {[$part yMax] + $clearance}]
    } else {
      set x [expr {[$part xMax] + $clearance}]
    }
  } else {
    set pin [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
    set x [$pin xMin]
    set y [expr {[$pin yMax] + $clearance}]
  }
  if {$group < 4} {
    # the buffer takes the mux's place at the pin and the mux stands one clearance further out
    set clock_net [get_nets -of_objects [get_pins [$mux getName]/X]]
    insert_buffer -buffer_cell $pin_buffer -net $clock_net -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
      -buffer_name clock_pin_buffer_$group
    set buffer ""
    foreach iterm [[[$mux findITerm X] getNet] getITerms] {
      if {[$iterm getInst] ne $mux} {
        set buffer [$iterm getInst]
      }
    }
    xtc_fix_cell $buffer $x $y
    if {$to_north <= $to_east} {
      set y [expr {$y + $clearance}]
    } else {
      set x [expr {$x + $clearance}]
    }
  }
  xtc_fix_cell $mux $x $y
  utl::info FLW 952 "clock mux $group at [expr {[lindex [$mux getLocation] 0] / double($dbu)}] [expr {[lindex [$mux getLocation] 1] / double($dbu)}]"
}
