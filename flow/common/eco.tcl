# routed database, the flow's constraints and extracted parasitics
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(XTC_ECO_ODB)
set ::clock_tree_built 1
read_sdc $::env(XTC_FLOW_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]
# a folder holds one SPEF a corner, as the sign-off run extracts them; a file serves every corner
foreach corner $::env(CORNERS) {
  set spef $::env(XTC_ECO_SPEF)
  if {[file isdirectory $spef]} {
    set spef [glob $spef/${corner}_*.spef]
  }
  read_spef -corner $corner $spef
}
report_worst_slack -max
report_worst_slack -min
report_check_types -max_slew -max_capacitance -violators

set block [ord::get_db_block]

# Decaps and fill take every free site, so they leave the rows for the edits and come back after.
# A decap goes back only where it stood during detailed routing, where it is known to be clean.
set spacers {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
    lassign [$inst getLocation] x y
    lappend spacers [list [[$inst getMaster] getName] $x $y [$inst getOrient]]
  }
}
remove_fillers

# every cell but the ones the edits add or resize keeps its place
set before {}
set status {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  dict set status [$inst getName] [$inst getPlacementStatus]
}

proc xtc_hold_cells {which} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {$which eq "all" || [dict exists $::status [$inst getName]]} {
      $inst setPlacementStatus LOCKED
    }
  }
}

proc xtc_release_cells {} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[dict exists $::status [$inst getName]]} {
      $inst setPlacementStatus [dict get $::status [$inst getName]]
    } else {
      $inst setPlacementStatus PLACED
    }
  }
}

global_route -start_incremental

# edits: hold and setup against the extracted parasitics, slew and load, then antennas
repair_design -slew_margin 20 -cap_margin 20
repair_timing -setup -setup_margin $::env(XTC_ECO_SETUP_MARGIN) -repair_tns 100
repair_timing -hold -hold_margin $::env(XTC_ECO_HOLD_MARGIN)

xtc_hold_cells old
detailed_placement
xtc_release_cells

# nets whose pins were added, moved or resized are routed again
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  if {[dict exists $before $name] && [dict get $before $name] eq $now} continue
  incr changed
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}
utl::info FLW 991 "$changed cells added, moved or resized"
global_route -end_incremental
global_connect
set route_args [list -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -verbose 1]
detailed_route {*}$route_args

# antennas, with every routed cell held in place
xtc_hold_cells all
if {[repair_antennas -ratio_margin 10]} {
  global_connect
  detailed_route {*}$route_args
}
xtc_release_cells
check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log

# decaps back where they stood and are still free, plain fill in what is left
set restored 0
foreach spacer $spacers {
  lassign $spacer master_name x y orient
  set master [[ord::get_db] findMaster $master_name]
  set inst [odb::dbInst_create $block $master "ECO_FILL_$restored"]
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  incr restored
}
# a restored spacer that overlaps a new, moved or resized cell goes again
set box_of {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[string match ECO_FILL_* $name]} continue
  set now [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  if {[dict exists $before $name] && [dict get $before $name] eq $now} continue
  set box [$inst getBBox]
  dict lappend box_of [$box yMin] [list [$box xMin] [$box xMax]]
}
set removed 0
foreach inst [$block getInsts] {
  if {![string match ECO_FILL_* [$inst getName]]} continue
  set box [$inst getBBox]
  if {![dict exists $box_of [$box yMin]]} continue
  foreach span [dict get $box_of [$box yMin]] {
    lassign $span x1 x2
    if {$x1 < [$box xMax] && $x2 > [$box xMin]} {
      odb::dbInst_destroy $inst
      incr removed
      break
    }
  }
}
utl::info FLW 992 "[expr {$restored - $removed}] decaps and fill restored, $removed left out for new cells"
filler_placement {sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement

report_worst_slack -max
report_worst_slack -min
write_db $::env(XTC_ECO_OUT).odb
write_sdc $::env(XTC_ECO_OUT).sdc
