# The tree builder leaves some gated branches with one buffer driving up to 32 registers, beyond
# the kit's fanout limit of 8 (run T10). Such a buffer's sinks are split by location into groups of
# at most 8, each behind a buffer of the driver's type, before the gated branches are balanced.
global fanout_limit
set fanout_limit 8

proc xtc_bisect {sinks} {
  if {[llength $sinks] <= $::fanout_limit} {
    return [list $sinks]
  }
  set xs [lmap sink $sinks { lindex $sink 1 }]
  set ys [lmap sink $sinks { lindex $sink 2 }]
  set span_x [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set span_y [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set axis [expr {$span_x >= $span_y ? 1 : 2}]
  set sorted [lsort -real -index $axis $sinks]
  set half [expr {[llength $sorted] / 2}]
  return [concat [xtc_bisect [lrange $sorted 0 [expr {$half - 1}]]] [xtc_bisect [lrange $sorted $half end]]]
}

# a buffer with more than 64 sinks drives more than 8 new buffers, which the next pass splits again
foreach pass {1 2 3} {
  set split 0
  foreach buffer [get_cells -quiet {clkbuf_* clock_split_*}] {
    set net [get_nets -of_objects [get_pins -of_objects $buffer -filter "direction == output"]]
    set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
    if {[llength $loads] <= $fanout_limit} continue
    set master [get_property $buffer ref_name]
    set sinks {}
    foreach pin $loads {
      lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
      lappend sinks [list $pin [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
    }
    set groups [xtc_bisect $sinks]
    foreach group $groups {
      set sum_x 0.0
      set sum_y 0.0
      foreach sink $group {
        set sum_x [expr {$sum_x + [lindex $sink 1]}]
        set sum_y [expr {$sum_y + [lindex $sink 2]}]
      }
      set count [llength $group]
      insert_buffer -buffer_cell $master -load_pins [lmap sink $group { lindex $sink 0 }] \
        -location [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]] \
        -buffer_name clock_split_ -net_name clock_split_
    }
    utl::info FLW 984 "[get_full_name $buffer]: [llength $loads] sinks split over [llength $groups] buffers"
    incr split
  }
  utl::info FLW 985 "pass $pass: $split clock buffers over the fanout limit split"
  if {$split == 0} break
}
