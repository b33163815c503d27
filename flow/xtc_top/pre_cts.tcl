# the tree builder takes one clock per port (CTS-0114), so the shift relation waits until after it
delete_clock [get_clocks shift_clk*]

# The five clock muxes get buffered trunks from the clock ports, built here, and the tree builder
# only builds group 4's tree below its mux. Left to itself it ran each trunk unbuffered over up to
# 4 mm and padded the branches with several hundred delay buffers, 17 to 45 ns of latency.
# hooks are sourced inside a procedure, so the variables that the procedures below share are global
global block dbu step trunk_buffer corner_x corner_y
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set step 400.0
set trunk_buffer sg13g2_buf_16

proc xtc_um {value} {
  return [expr {$value / double($::dbu)}]
}

proc xtc_mux {group} {
  foreach inst [$::block getInsts] {
    if {[string match "u_clock_mux_${group}*" [$inst getName]] && ![[$inst getMaster] isBlock]} {
      return $inst
    }
  }
  utl::error FLW 971 "clock mux $group not found"
}

# inner corner of the strip, north-east of the corner square
set corner_x 0
set corner_y 0
foreach group {0 1 2 3} {
  set box [[$block findInst u_part_$group] getBBox]
  if {$group < 2} {
    set corner_y [expr {max($corner_y, [xtc_um [$box yMax]] + 10.0)}]
  } else {
    set corner_x [expr {max($corner_x, [xtc_um [$box xMax]] + 10.0)}]
  }
}

# group 4's mux moves to the middle of the registers it clocks, so its tree has no long root wire
set mux4 [xtc_mux 4]
set sum_x 0.0
set sum_y 0.0
set sinks 0
foreach iterm [[[$mux4 findITerm X] getNet] getITerms] {
  if {[$iterm getInst] eq $mux4} continue
  lassign [$iterm getAvgXY] found x y
  if {$found} {
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
    incr sinks
  }
}
$mux4 setPlacementStatus PLACED
$mux4 setLocation [expr {round($sum_x / $sinks)}] [expr {round($sum_y / $sinks)}]
utl::info FLW 972 "clock mux 4 moved to the centroid of its $sinks sinks"

# trunk points every step along the path from a port to a mux pin, through the strip's corner
proc xtc_trunk_points {port_x port_y pin_x pin_y} {
  global corner_x corner_y step
  if {$pin_y > $corner_y + 50.0} {
    set path [list $port_x $port_y $corner_x $port_y $corner_x $pin_y $pin_x $pin_y]
  } else {
    set path [list $port_x $port_y $port_x $corner_y $pin_x $corner_y $pin_x $pin_y]
  }
  set points {}
  set travelled 0.0
  set next $step
  foreach {x1 y1} [lrange $path 0 end-2] {x2 y2} [lrange $path 2 end] {
    set length [expr {abs($x2 - $x1) + abs($y2 - $y1)}]
    while {$next <= $travelled + $length} {
      set fraction [expr {($next - $travelled) / $length}]
      lappend points [list [expr {$x1 + $fraction * ($x2 - $x1)}] [expr {$y1 + $fraction * ($y2 - $y1)}]]
      set next [expr {$next + $step}]
    }
    set travelled [expr {$travelled + $length}]
  }
  return $points
}

# buffers are inserted from the mux back to the port, each driving the one before
proc xtc_trunk {port_name mux pin_name stages} {
  global trunk_buffer
  set port [lindex [[$::block findBTerm $port_name] getBPins] 0]
  set port_box [$port getBBox]
  set pin [$mux findITerm $pin_name]
  lassign [$pin getAvgXY] found pin_x pin_y
  set points [xtc_trunk_points [xtc_um [$port_box xMin]] [xtc_um [$port_box yMax]] [xtc_um $pin_x] [xtc_um $pin_y]]
  while {[llength $points] < $stages} {
    set points [linsert $points 0 [lindex $points 0]]
  }
  set load $pin
  set index 0
  foreach point [lreverse $points] {
    set load_pin [get_pins "[[$load getInst] getName]/[[$load getMTerm] getName]"]
    insert_buffer -buffer_cell $trunk_buffer -load_pins $load_pin -location $point \
      -buffer_name "trunk_${port_name}_" -net_name "trunk_${port_name}_"
    # the new buffer is the driver of the load's net; its input is the next load
    foreach iterm [[$load getNet] getITerms] {
      if {[$iterm isOutputSignal]} {
        set load [[$iterm getInst] findITerm A]
      }
    }
    incr index
  }
  return $index
}

# every trunk gets as many stages as the longest one, so the five muxes see the edge together
set stages 0
foreach group {0 1 2 3 4} {
  set mux [xtc_mux $group]
  lassign [[$mux findITerm A0] getAvgXY] found x y
  foreach port [list clk scan_clk$group] {
    set port_box [[lindex [[$block findBTerm $port] getBPins] 0] getBBox]
    set count [llength [xtc_trunk_points [xtc_um [$port_box xMin]] [xtc_um [$port_box yMax]] [xtc_um $x] [xtc_um $y]]]
    set stages [expr {max($stages, $count)}]
  }
}
# A partition's registers sit 1.8 ns behind its clock pin, group 4's about 3 ns behind its mux, so the
# partitions' trunks carry 12 more buffers, about 0.1 ns each where they stand together at the port.
set partition_stages [expr {$stages + 12}]
foreach group {0 1 2 3 4} {
  set mux [xtc_mux $group]
  set count [expr {$group < 4 ? $partition_stages : $stages}]
  xtc_trunk clk $mux A0 $count
  xtc_trunk scan_clk$group $mux A1 $count
}
utl::info FLW 973 "clock trunks of $partition_stages buffers to the partitions and $stages to group 4"

# the tree below group 4's mux and below each of its clock gates
set tree_nets [[[$mux4 findITerm X] getNet] getName]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "sg13g2_slgcp_1"} {
    append tree_nets " " [[[$inst findITerm GCLK] getNet] getName]
  }
}
set ::env(CTS_ARGS) "$::env(CTS_ARGS) -clk_nets {$tree_nets}"
