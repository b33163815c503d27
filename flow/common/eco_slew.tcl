# Drivers whose output slew on sign-off's extracted wires is over XTC_ECO_SLEW_TARGET get one larger
# drive at a time until it is met. A driver that has no larger drive, such as sg13g2_nand4_1, gets
# an sg13g2_buf_4 beside it that takes over the whole net, its diodes included, so that the gate
# drives only a short wire. The new buffers are legalized with every other cell held.
proc xtc_slew_larger {master_name} {
  if {![regexp {^(.*)_([0-9]+)$} $master_name -> base drive]} {
    return {}
  }
  set larger {}
  foreach cell [get_lib_cells -quiet */${base}_*] {
    if {[regexp "^${base}_(\[0-9\]+)\$" [get_name $cell] -> size] && $size > $drive} {
      lappend larger [list $size [get_name $cell]]
    }
  }
  return [lmap entry [lsort -integer -index 0 -unique $larger] { lindex $entry 1 }]
}

set block [ord::get_db_block]
set slew_target $::env(XTC_ECO_SLEW_TARGET)
set_max_transition $slew_target [current_design]
sta::redirect_string_begin
report_check_types -max_slew -violators
set slew_report [sta::redirect_string_end]

# every pin over the target stands for the driver of its net
set slew_drivers {}
foreach line [split $slew_report "\n"] {
  if {![regexp {^(\S+)\s+\S+\s+(\S+)\s+\S+ \(VIOLATED\)} $line -> pin_name slew]} continue
  if {$slew <= $slew_target} continue
  set pin [get_pins -quiet $pin_name]
  if {[llength $pin] != 1} {
    utl::error FLW 963 "slew report names $pin_name, which the timer does not find as one pin"
  }
  set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
  if {[llength $driver] != 1} {
    utl::warn FLW 964 "$pin_name is at $slew ns, and its net has no single driving pin"
    continue
  }
  dict set slew_drivers [get_full_name $driver] 1
}

set slew_resized 0
set slew_buffers {}
set buffer_master [[ord::get_db] findMaster sg13g2_buf_4]
foreach driver_name [dict keys $slew_drivers] {
  set driver [get_pins $driver_name]
  set db_pin [sta::sta_to_db_pin $driver]
  set inst [$db_pin getInst]
  set master_before [[$inst getMaster] getName]
  if {[[$inst getMaster] getType] ne "CORE"} {
    utl::warn FLW 965 "$driver_name drives [format %.3f [get_property $driver slew_max]] ns and is not a standard cell"
    continue
  }
  set slew_before [get_property $driver slew_max]
  foreach candidate [xtc_slew_larger $master_before] {
    replace_cell [get_cells [$inst getName]] $candidate
    if {[get_property $driver slew_max] <= $slew_target} break
  }
  if {[get_property $driver slew_max] <= $slew_target} {
    incr slew_resized
    utl::info FLW 966 "$driver_name: $master_before to [[$inst getMaster] getName],\
      [format {%.3f to %.3f ns} $slew_before [get_property $driver slew_max]]"
    continue
  }
  # still over: back to the first drive, and a buffer takes the net
  if {[[$inst getMaster] getName] ne $master_before} {
    replace_cell [get_cells [$inst getName]] $master_before
  }
  set net [$db_pin getNet]
  if {[llength [$net getBTerms]]} {
    utl::warn FLW 967 "$driver_name stays at [format %.3f $slew_before] ns: its net [$net getName] reaches a port"
    continue
  }
  set index [llength $slew_buffers]
  set buffer [odb::dbInst_create $block $buffer_master xtc_slew_buf_$index]
  set load_net [odb::dbNet_create $block xtc_slew_net_$index]
  foreach iterm [$net getITerms] {
    if {$iterm ne $db_pin} {
      $iterm disconnect
      $iterm connect $load_net
    }
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $load_net
  $buffer setLocation {*}[$inst getLocation]
  $buffer setPlacementStatus PLACED
  lappend slew_buffers [list $buffer $inst $driver_name $slew_before]
}

if {[llength $slew_buffers]} {
  xtc_hold_cells all
  foreach entry $slew_buffers {
    [lindex $entry 0] setPlacementStatus PLACED
  }
  detailed_placement {*}[env_var_or_empty DETAIL_PLACEMENT_ARGS]
  xtc_release_cells
  check_placement -verbose
  estimate_parasitics -placement
  foreach entry $slew_buffers {
    lassign $entry buffer inst driver_name slew_before
    set b [$buffer getBBox]
    set d [$inst getBBox]
    set distance [expr {(abs([$b xMin] - [$d xMin]) + abs([$b yMin] - [$d yMin])) / double([$block getDbUnitsPerMicron])}]
    utl::info FLW 968 [format "%s: %s beside it, %.1f um off; %.3f ns before, %.3f ns at the buffer's output on estimated wires" \
      $driver_name [$buffer getName] $distance $slew_before [get_property [get_pins [$buffer getName]/X] slew_max]]
  }
}
utl::info FLW 969 "[dict size $slew_drivers] drivers over $slew_target ns: $slew_resized sized up, [llength $slew_buffers] buffered"
