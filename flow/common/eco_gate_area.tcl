# Gates that an antenna check outside the flow finds over the limit, listed by pin in
# XTC_ECO_GATE_AREA_PINS, get more gate area on their net: a buffer is sized to the next of
# sg13g2_buf_8 and sg13g2_buf_16, as the ECO's own antenna rounds do for the pins that
# check_antennas names. A pin that the database does not hold, or that is no buffer's input, stops
# the flow, since the list was written for this layout.
set block [ord::get_db_block]
set gate_area_next {sg13g2_buf_1 sg13g2_buf_8 sg13g2_buf_2 sg13g2_buf_8 sg13g2_buf_4 sg13g2_buf_8
  sg13g2_buf_8 sg13g2_buf_16}
set gate_area_cells {}
foreach pin_path [env_var_or_empty XTC_ECO_GATE_AREA_PINS] {
  set split [string last / $pin_path]
  set inst_name [string range $pin_path 0 [expr {$split - 1}]]
  set term_name [string range $pin_path [expr {$split + 1}] end]
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL" || [set iterm [$inst findITerm $term_name]] eq "NULL"} {
    utl::error FLW 974 "$pin_path is not in the database"
  }
  set master_name [[$inst getMaster] getName]
  if {![$iterm isInputSignal] || ![dict exists $gate_area_next $master_name]} {
    utl::error FLW 975 "$pin_path is no input of a buffer that has a larger gate ($master_name)"
  }
  set larger [dict get $gate_area_next $master_name]
  $inst swapMaster [[ord::get_db] findMaster $larger]
  lappend gate_area_cells $inst
  utl::info FLW 976 "$pin_path: $master_name to $larger for its gate area"
}
if {[llength $gate_area_cells]} {
  xtc_hold_cells all
  foreach inst $gate_area_cells {
    $inst setPlacementStatus PLACED
  }
  detailed_placement {*}[env_var_or_empty DETAIL_PLACEMENT_ARGS]
  xtc_release_cells
  check_placement -verbose
}
utl::info FLW 977 "[llength $gate_area_cells] gates given more gate area"
