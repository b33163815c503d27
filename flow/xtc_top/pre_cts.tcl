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

# trunk path from a port to a mux pin, through the strip's corner
proc xtc_trunk_path {port_x port_y pin_x pin_y} {
  global corner_x corner_y
  if {$pin_y > $corner_y + 50.0} {
    return [list $port_x $port_y $corner_x $port_y $corner_x $pin_y $pin_x $pin_y]
  }
  return [list $port_x $port_y $port_x $corner_y $pin_x $corner_y $pin_x $pin_y]
}

proc xtc_path_length {path} {
  set length 0.0
  foreach {x1 y1} [lrange $path 0 end-2] {x2 y2} [lrange $path 2 end] {
    set length [expr {$length + abs($x2 - $x1) + abs($y2 - $y1)}]
  }
  return $length
}

# Stages that a trunk's path doesn't need run up and down beside its port in legs of one step,
# so that nearly every stage drives one step of wire and the trunks stay equal at every corner.
# Stacked buffers with no wire between them scale apart from the wired ones: 0.09 against 0.17 ns
# a stage at the slow corner, 0.04 against 0.10 at the fast.
proc xtc_trunk_points {path stages} {
  global step
  lassign $path port_x port_y
  set points {}
  set spare [expr {$stages - int(ceil([xtc_path_length $path] / $step - 1e-6))}]
  for {set leg 0} {$leg < $spare} {incr leg} {
    # an odd spare stage stays at the port
    set up [expr {$leg % 2 == 0 && $leg + 1 < $spare}]
    lappend points [list $port_x [expr {$up ? $port_y + $step : $port_y}]]
  }
  set travelled 0.0
  set next $step
  foreach {x1 y1} [lrange $path 0 end-2] {x2 y2} [lrange $path 2 end] {
    set length [expr {abs($x2 - $x1) + abs($y2 - $y1)}]
    while {$next < $travelled + $length - 1e-6} {
      set fraction [expr {($next - $travelled) / $length}]
      lappend points [list [expr {$x1 + $fraction * ($x2 - $x1)}] [expr {$y1 + $fraction * ($y2 - $y1)}]]
      set next [expr {$next + $step}]
    }
    set travelled [expr {$travelled + $length}]
  }
  # the last stage stands at the mux
  lappend points [lrange $path end-1 end]
  return $points
}

proc xtc_port_xy {port_name} {
  set box [[lindex [[$::block findBTerm $port_name] getBPins] 0] getBBox]
  return [list [xtc_um [$box xMin]] [xtc_um [$box yMax]]]
}

# buffers are inserted from the mux back to the port, each driving the one before
proc xtc_trunk {port_name mux pin_name stages} {
  global trunk_buffer
  set pin [$mux findITerm $pin_name]
  lassign [$pin getAvgXY] found pin_x pin_y
  lassign [xtc_port_xy $port_name] port_x port_y
  set points [xtc_trunk_points [xtc_trunk_path $port_x $port_y [xtc_um $pin_x] [xtc_um $pin_y]] $stages]
  set load $pin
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
  }
  return [llength $points]
}

# every trunk to group 4 gets as many stages as the longest path needs
set stages 0
foreach group {0 1 2 3 4} {
  set mux [xtc_mux $group]
  lassign [[$mux findITerm A0] getAvgXY] found x y
  foreach port [list clk scan_clk$group] {
    lassign [xtc_port_xy $port] port_x port_y
    set length [xtc_path_length [xtc_trunk_path $port_x $port_y [xtc_um $x] [xtc_um $y]]]
    set stages [expr {max($stages, int(ceil($length / $step)))}]
  }
}
# The partitions' trunks carry six stages more than group 4's, which stand for group 4's deeper tree.
# In T11's extracted sign-off run the partitions' registers sat 0.73 ns after the top's on average at
# the slow corner, and the buffer at each clock pin takes about as much off (the mux 0.87 ns down to
# 0.3, the partition's own tree 0.2 ns faster on a sharp edge). With equal trunks, run T12's placed
# estimate put the partitions' registers 1.4 ns (slow) and 0.9 ns (fast) ahead of the top's.
set partition_stages [expr {$stages + 6}]
foreach group {0 1 2 3 4} {
  set mux [xtc_mux $group]
  set count [expr {$group < 4 ? $partition_stages : $stages}]
  xtc_trunk clk $mux A0 $count
  xtc_trunk scan_clk$group $mux A1 $count
}
utl::info FLW 973 "clock trunks of $partition_stages stages to the partitions and $stages to group 4"

# the tree below group 4's mux and below each of its clock gates
set tree_nets [[[$mux4 findITerm X] getNet] getName]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "sg13g2_slgcp_1"} {
    append tree_nets " " [[[$inst findITerm GCLK] getNet] getName]
  }
}
set ::env(CTS_ARGS) "$::env(CTS_ARGS) -clk_nets {$tree_nets}"
