# The scan ports stand on the south edge of the corner square and the partitions' scan pins face the
# inner strip, so the straight route of a scan net runs over the partitions, where no row is. Run T12's
# repair put its buffers there, the legalizer moved them to the corner square's edge, and one buffer
# drove up to 4 mm (6.3 ns of slew at partition 0's scan_in). The repair buffers of these nets make way
# for buffers on a path through the strip.

# hooks are sourced inside a procedure, so the variables that the procedures below share are global
global block dbu scan_step corner_x corner_y
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set scan_step 500.0

proc xtc_um {value} {
  return [expr {$value / double($::dbu)}]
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

proc xtc_repair_buffer {inst} {
  expr {[string match "sg13g2_buf_*" [[$inst getMaster] getName]]
        && [regexp {^(place|wire|rebuffer|split)[0-9]+$} [$inst getName]]}
}

proc xtc_net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# points every scan_step from a corner-square end to a strip end, through the strip's corner
proc xtc_strip_points {from_x from_y to_x to_y} {
  if {$to_y > $::corner_y + 50.0} {
    set path [list $from_x $from_y $::corner_x $from_y $::corner_x $to_y $to_x $to_y]
  } else {
    set path [list $from_x $from_y $from_x $::corner_y $to_x $::corner_y $to_x $to_y]
  }
  set points {}
  set travelled 0.0
  set next $::scan_step
  foreach {x1 y1} [lrange $path 0 end-2] {x2 y2} [lrange $path 2 end] {
    set length [expr {abs($x2 - $x1) + abs($y2 - $y1)}]
    while {$next < $travelled + $length - 1e-6} {
      set fraction [expr {($next - $travelled) / $length}]
      lappend points [list [expr {$x1 + $fraction * ($x2 - $x1)}] [expr {$y1 + $fraction * ($y2 - $y1)}]]
      set next [expr {$next + $::scan_step}]
    }
    set travelled [expr {$travelled + $length}]
  }
  return $points
}

# buffers from the driver's end to the load's, each taking over the loads of the net before it
proc xtc_chain {net points} {
  foreach point $points {
    insert_buffer -buffer_cell sg13g2_buf_4 -net [get_nets [$net getName]] -location $point \
      -buffer_name scan_strip_ -net_name scan_strip_
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [string match "scan_strip_*" [[$iterm getInst] getName]]} {
        set net [[[$iterm getInst] findITerm X] getNet]
      }
    }
  }
}

proc xtc_term_xy {term} {
  if {[string match "*dbBTerm*" $term]} {
    set box [[lindex [$term getBPins] 0] getBBox]
    return [list [xtc_um [$box xMin]] [xtc_um [$box yMin]]]
  }
  lassign [$term getAvgXY] found x y
  return [list [xtc_um $x] [xtc_um $y]]
}

set chained 0
set removed 0
foreach group {0 1 2 3} {
  set partition [$block findInst u_part_$group]
  foreach iterm [$partition getITerms] {
    set name [[$iterm getMTerm] getName]
    if {![string match "scan_in*" $name] && ![string match "scan_out*" $name]} continue
    # walk to the port or the port's own buffer, collecting the repair buffers on the way
    set repair {}
    set net [$iterm getNet]
    if {[string match "scan_in*" $name]} {
      while {[set driver [xtc_net_driver $net]] ne "" && [xtc_repair_buffer [$driver getInst]]} {
        lappend repair [$driver getInst]
        set net [[[$driver getInst] findITerm A] getNet]
      }
      set end [expr {$driver ne "" ? $driver : [lindex [$net getBTerms] 0]}]
    } else {
      while {1} {
        set loads {}
        foreach load [$net getITerms] {
          if {$load ne $iterm && [$load isInputSignal]} {
            lappend loads $load
          }
        }
        if {[llength $loads] != 1 || ![xtc_repair_buffer [[lindex $loads 0] getInst]]} break
        lappend repair [[lindex $loads 0] getInst]
        set net [[[[lindex $loads 0] getInst] findITerm X] getNet]
      }
      set end [expr {[llength $loads] == 1 ? [lindex $loads 0] : [lindex [$net getBTerms] 0]}]
    }
    if {$end eq ""} {
      utl::error FLW 958 "no port or port buffer found for u_part_$group/$name"
    }
    lassign [xtc_term_xy $end] end_x end_y
    lassign [xtc_term_xy $iterm] pin_x pin_y
    if {[llength $repair]} {
      remove_buffers {*}[lmap inst $repair { $inst getName }]
      incr removed [llength $repair]
    }
    # a port without a buffer of its own gets one beside it
    set points [xtc_strip_points $end_x $end_y $pin_x $pin_y]
    if {[string match "*dbBTerm*" $end]} {
      set points [linsert $points 0 [list $end_x $end_y]]
    }
    if {[string match "scan_out*" $name]} {
      set points [lreverse $points]
    }
    xtc_chain [$iterm getNet] $points
    incr chained
  }
}
utl::info FLW 959 "$chained partition scan nets buffered through the strip, $removed repair buffers removed"

# A partition's outputs come straight from its port registers, which drove up to 263 fF of the top's
# wire with 1.65 ns of slew and 4.0 ns from the clock pin in run T11, and the resizer cannot rebuffer
# a net that a block drives (RSZ-0075). Each output that leaves for the top gets a buffer at its pin.
# Links between two partitions cross a plain channel and stay direct.
set buffered 0
foreach partition [$block getInsts] {
  if {[[$partition getMaster] getName] ne "xtc_part"} continue
  foreach iterm [$partition getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    set net [$iterm getNet]
    if {[llength [$net getBTerms]] > 0} {
      utl::error FLW 955 "[$net getName] runs from a partition straight to a port"
    }
    set loads {}
    foreach load [$net getITerms] {
      if {$load eq $iterm || [[[$load getInst] getMaster] getName] eq "xtc_part"} continue
      set pin [sta::find_pin "[[$load getInst] getName]/[[$load getMTerm] getName]"]
      if {$pin eq "NULL" || $pin eq ""} {
        utl::error FLW 957 "no timing pin for [[$load getInst] getName]/[[$load getMTerm] getName]"
      }
      lappend loads $pin
    }
    if {[llength $loads] == 0} continue
    lassign [$iterm getAvgXY] found x y
    insert_buffer -buffer_cell sg13g2_buf_4 -load_pins $loads -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
      -buffer_name partition_output_ -net_name partition_output_
    incr buffered
  }
}
utl::info FLW 956 "$buffered partition outputs buffered at their pins"

# setup repair on the placed cells; hold waits for the clock tree
estimate_parasitics -placement
repair_timing -setup -verbose
detailed_placement {*}$::env(DETAIL_PLACEMENT_ARGS)

# cells added by repair come without supply connections
global_connect
