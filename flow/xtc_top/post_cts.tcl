source $::env(XTC_ROOT)/flow/xtc_top/clock_fanout.tcl
source $::env(XTC_ROOT)/flow/xtc_top/clock_gates.tcl

# The legalizer after the tree puts the two trunks' last buffers 180 um from group 4's mux, where the
# rows beside it are full (runs T12 and T13). The mux goes to the buffers instead, and all three
# stay fixed from here on.
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[string match "u_clock_mux_4*" [$inst getName]] && ![[$inst getMaster] isBlock]} {
    set mux4 $inst
  }
}
set trunk_ends {}
foreach pin {A0 A1} {
  foreach iterm [[[$mux4 findITerm $pin] getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend trunk_ends [$iterm getInst]
    }
  }
}
set end_x 0
set end_y 0
foreach inst $trunk_ends {
  lassign [$inst getLocation] x y
  incr end_x $x
  incr end_y $y
}
$mux4 setLocation [expr {$end_x / [llength $trunk_ends]}] [expr {$end_y / [llength $trunk_ends]}]
detailed_placement
foreach inst [concat $mux4 $trunk_ends] {
  $inst setPlacementStatus FIRM
}
utl::info FLW 996 "clock mux 4 fixed beside its [llength $trunk_ends] trunk ends"


# Links between facing partitions cross a plain channel with no rows, so a buffer on one lands at
# the channel's mouth and drags the link across a partition (run T7). Both ends are registered at
# the partitions' pins and clocked by equal trunks, so the links are left as they are.
set links 0
foreach net [[ord::get_db_block] getNets] {
  set partitions 0
  set others 0
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] getName] eq "xtc_part"} {
      incr partitions
    } else {
      incr others
    }
  }
  if {$partitions == 2 && $others == 0} {
    $net setDoNotTouch 1
    incr links
  }
}
utl::info FLW 983 "$links links between partitions left untouched"

# The clock groups that the flow wrote at placement survive the shift clocks' removal before the tree
# and no longer keep shift and capture apart (16,000 false setup misses of up to 11.6 ns), so every
# clock goes before the constraints are read again.
delete_clock [all_clocks]

# repair can drop a buffer over a partition, far from a row, and this stage has no DETAIL_PLACEMENT_ARGS
set ::env(DETAIL_PLACEMENT_ARGS) "-max_displacement {1500 250}"
source $::env(XTC_ROOT)/flow/common/post_cts.tcl

# A hold buffer drives the wire that it was dropped on, and after routing some on the partitions'
# scan inputs had up to 3.6 ns of slew (run T11). Slew and load are repaired once more, then hold.
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
detailed_placement {*}$::env(DETAIL_PLACEMENT_ARGS)
global_connect
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_check_types -max_slew -max_capacitance -violators
