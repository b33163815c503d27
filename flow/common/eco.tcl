# routed database, the flow's constraints and extracted parasitics
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(XTC_ECO_ODB)
set ::clock_tree_built 1
read_sdc $::env(XTC_FLOW_SDC)

# An uncertainty set on a pin replaces the clock's there. Where the flow's constraints give clock
# pins a hold uncertainty of their own, their setup uncertainty is set again to sign-off's figure,
# or repair would time those pins without it.
if {[env_var_exists_and_non_empty XTC_ECO_PIN_SETUP_UNCERTAINTY]} {
  set_clock_uncertainty -setup $::env(XTC_ECO_PIN_SETUP_UNCERTAINTY) [get_pins -hierarchical $::env(XTC_ECO_UNCERTAIN_PINS)]
}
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

# A resized cell keeps its origin and can overlap its neighbour, so it moves with the new ones
# (trial 3 on P6 left a Metal1 short to VSS that 64 router iterations did not clear).
proc xtc_hold_cells {which} {
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {$which eq "all"} {
      $inst setPlacementStatus LOCKED
    } elseif {[dict exists $::before $name]
              && [lindex [dict get $::before $name] 0] eq [[$inst getMaster] getName]} {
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
if {![env_var_equals XTC_ECO_REPAIR_DESIGN 0]} {
  repair_design -slew_margin 20 -cap_margin 20
}
repair_timing -setup -setup_margin $::env(XTC_ECO_SETUP_MARGIN) -repair_tns 100
repair_timing -hold -hold_margin $::env(XTC_ECO_HOLD_MARGIN)

xtc_hold_cells old
detailed_placement {*}[env_var_or_empty DETAIL_PLACEMENT_ARGS]
xtc_release_cells
check_placement -verbose

# a level's own edits on the legalized repairs
foreach hook [env_var_or_empty XTC_ECO_HOOKS] {
  source $hook
}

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
# a rerouted long net can break the rule again, so up to three rounds
for {set round 0} {$round < 3 && [repair_antennas -ratio_margin 10]} {incr round} {
  global_connect
  detailed_route {*}$route_args
}

# A diode that the router joins to the net only above the failing layer does not count there (run
# T15: two pins kept ratios of 217 and 317 on Metal2 after three rounds, each with a diode beside it).
# A pin that still fails gets more gate area on its net instead: a buffer is sized to the next of
# sg13g2_buf_8 and sg13g2_buf_16 (0.725 and 1.451 um2 of gate, against 0.181 to 0.315 below them),
# and any other pin is driven by an sg13g2_buf_8 of its own placed beside it, so that the long wire
# ends on that gate. The net is routed again, which can break the rule at another of its pins (run
# T17: top_rst_n at place18964/A, 220.74), so up to four rounds.
proc xtc_antenna_pins {report} {
  set failing {}
  set fh [open $report]
  foreach line [split [read $fh] "\n"] {
    if {[regexp {^\s*Pin:\s+(\S+)} $line -> pin]} {
      set current $pin
    } elseif {[string match "*(VIOLATED)*" $line] && [info exists current]} {
      dict set failing $current 1
    }
  }
  close $fh
  return [dict keys $failing]
}
set gate_area_size {sg13g2_buf_1 sg13g2_buf_8 sg13g2_buf_2 sg13g2_buf_8 sg13g2_buf_4 sg13g2_buf_8
  sg13g2_buf_8 sg13g2_buf_16}
set buf_8 [[ord::get_db] findMaster sg13g2_buf_8]
set antenna_index 0
for {set antenna_round 0} {$antenna_round < 4} {incr antenna_round} {
  check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas_gate_$antenna_round.log
  set antenna_pins [xtc_antenna_pins $::env(REPORTS_DIR)/eco_antennas_gate_$antenna_round.log]
  if {![llength $antenna_pins]} break
  global_route -start_incremental
  set antenna_nets {}
  foreach pin_path $antenna_pins {
    set split [string last / $pin_path]
    set inst_name [string range $pin_path 0 [expr {$split - 1}]]
    set term_name [string range $pin_path [expr {$split + 1}] end]
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} {
      set inst [$block findInst [string map {\\ {}} $inst_name]]
    }
    if {$inst eq "NULL" || [set iterm [$inst findITerm $term_name]] eq "NULL"} {
      utl::error FLW 994 "antenna report names $pin_path, which the database does not hold"
    }
    set net [$iterm getNet]
    set master_name [[$inst getMaster] getName]
    if {$master_name eq "sg13g2_buf_16"} {
      utl::warn FLW 997 "$pin_path: $master_name has the largest gate of the buffers"
    } elseif {[dict exists $gate_area_size $master_name]} {
      set larger [dict get $gate_area_size $master_name]
      utl::info FLW 995 "$pin_path: $master_name to $larger for its gate area"
      $inst swapMaster [[ord::get_db] findMaster $larger]
      $inst setPlacementStatus PLACED
      foreach term [$inst getITerms] {
        if {[$term getNet] ne "NULL"} { dict set antenna_nets [[$term getNet] getName] 1 }
      }
    } else {
      set buffer [odb::dbInst_create $block $buf_8 xtc_antenna_buf_$antenna_index]
      set load_net [odb::dbNet_create $block xtc_antenna_net_$antenna_index]
      incr antenna_index
      $iterm disconnect
      $iterm connect $load_net
      [$buffer findITerm A] connect $net
      [$buffer findITerm X] connect $load_net
      $buffer setLocation {*}[$inst getLocation]
      $buffer setPlacementStatus PLACED
      utl::info FLW 996 "$pin_path: driven by [$buffer getName] for its gate area"
      dict set antenna_nets [$net getName] 1
      dict set antenna_nets [$load_net getName] 1
    }
  }
  detailed_placement {*}[env_var_or_empty DETAIL_PLACEMENT_ARGS]
  check_placement -verbose
  foreach net_name [dict keys $antenna_nets] {
    set net [$block findNet $net_name]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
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

# The placer's filler_placement does not see the restored spacers and fills over them (DPL-0033 with
# 236,530 overlaps), so the sites that were covered before the edits and are free now get plain fill here.
set row_of {}
foreach row [$block getRows] {
  dict set row_of [[$row getBBox] yMin] $row
}
set sites_before {}
proc xtc_mark {dict_name row_of master_name x y} {
  upvar $dict_name marks
  if {![dict exists $row_of $y]} return
  set row [dict get $row_of $y]
  set site_width [[$row getSite] getWidth]
  if {![info exists ::xtc_width($master_name)]} {
    set ::xtc_width($master_name) [[[ord::get_db] findMaster $master_name] getWidth]
  }
  set first [expr {($x - [[$row getBBox] xMin]) / $site_width}]
  set last [expr {$first + $::xtc_width($master_name) / $site_width}]
  for {set site $first} {$site < $last} {incr site} {
    dict set marks $y $site 1
  }
}
foreach spacer $spacers {
  lassign $spacer master_name x y
  xtc_mark sites_before $row_of $master_name $x $y
}
dict for {name entry} $before {
  lassign $entry master_name x y
  xtc_mark sites_before $row_of $master_name $x $y
}
set sites_now {}
foreach inst [$block getInsts] {
  lassign [$inst getLocation] x y
  xtc_mark sites_now $row_of [[$inst getMaster] getName] $x $y
}
set fill_2 [[ord::get_db] findMaster sg13g2_fill_2]
set fill_1 [[ord::get_db] findMaster sg13g2_fill_1]
set gaps 0
dict for {y marks} $sites_before {
  set row [dict get $row_of $y]
  set site_width [[$row getSite] getWidth]
  set x0 [[$row getBBox] xMin]
  set free {}
  foreach site [lsort -integer [dict keys $marks]] {
    if {![dict exists $sites_now $y $site]} {
      lappend free $site
    }
  }
  set index 0
  while {$index < [llength $free]} {
    set site [lindex $free $index]
    if {[lindex $free [expr {$index + 1}]] == $site + 1} {
      set master $fill_2
      incr index 2
    } else {
      set master $fill_1
      incr index 1
    }
    set inst [odb::dbInst_create $block $master "ECO_GAP_$gaps"]
    $inst setOrient [$row getOrient]
    $inst setLocation [expr {$x0 + $site * $site_width}] $y
    $inst setPlacementStatus PLACED
    incr gaps
  }
}
utl::info FLW 993 "$gaps fill cells in sites that the edits freed"
global_connect
check_placement

report_worst_slack -max
report_worst_slack -min
write_db $::env(XTC_ECO_OUT).odb
write_sdc $::env(XTC_ECO_OUT).sdc
