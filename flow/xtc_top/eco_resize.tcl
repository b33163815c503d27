# larger drives of the same function, smallest first
proc xtc_larger {master_name} {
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

# Loads near their limit on the extracted wires get one size more before the estimate replaces
# those wires (run T16: three buffers of the placement and the port stage at up to 305.6 fF).
set_max_capacitance $::env(XTC_ECO_LOAD_TARGET) [current_design]
sta::redirect_string_begin
report_check_types -max_capacitance -violators
set load_report [sta::redirect_string_end]
set loads_resized 0
set near_limit {}
foreach line [split $load_report "\n"] {
  if {[regexp {^(\S+)\s+\S+\s+\S+\s+\S+ \(VIOLATED\)} $line -> driver_name]} {
    dict set near_limit $driver_name 1
  }
}
foreach driver_name [dict keys $near_limit] {
  set driver [get_pins -quiet $driver_name]
  if {[llength $driver] != 1 || [get_property $driver direction] ne "output"} continue
  set inst [[sta::sta_to_db_pin $driver] getInst]
  if {[[$inst getMaster] getType] ne "CORE"} continue
  set larger [xtc_larger [[$inst getMaster] getName]]
  if {[llength $larger]} {
    utl::info FLW 980 "$driver_name: [[$inst getMaster] getName] to [lindex $larger 0] for its load"
    replace_cell [get_cells [$inst getName]] [lindex $larger 0]
    incr loads_resized
  }
}
utl::info FLW 979 "$loads_resized drivers near their load limit sized up"

# The ECO's repairs see no wire on the nets that they make (EST-0027), so one of their buffers can
# drive hundreds of microns alone: run T14 had sg13g2_buf_1 cells 400 um from capture SRAM pins, at
# up to 1.018 ns against the Liberty's 0.5952 ns. With estimated wires on the legalized edits, the
# drivers of the macros' inputs are sized up until the slew is under the target.
estimate_parasitics -placement

set slew_target $::env(XTC_ECO_MACRO_SLEW)
set resized 0
foreach macro [get_cells -filter "ref_name =~ $::env(XTC_ECO_MACROS)"] {
  foreach pin [get_pins -of_objects $macro -filter "direction == input"] {
    if {[get_property $pin slew_max] <= $slew_target} continue
    set driver [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin] -filter "direction == output"]
    if {[llength $driver] != 1} continue
    set inst [[sta::sta_to_db_pin $driver] getInst]
    if {[[$inst getMaster] getType] ne "CORE"} {
      utl::warn FLW 981 "[get_full_name $pin] is driven by [$inst getName], which is not a standard cell"
      continue
    }
    # the ECO's own variables (before, status, changed) are global here, so these names stay apart
    set slew_before [get_property $pin slew_max]
    set master_before [[$inst getMaster] getName]
    foreach candidate [xtc_larger $master_before] {
      replace_cell [get_cells [$inst getName]] $candidate
      if {[get_property $pin slew_max] <= $slew_target} break
    }
    set master_after [[$inst getMaster] getName]
    if {$master_after eq $master_before} {
      utl::warn FLW 984 "[get_full_name $pin] stays at [format %.3f $slew_before] ns: $master_before has no larger drive"
      continue
    }
    incr resized
    utl::info FLW 982 "[get_full_name $pin]: [$inst getName] $master_before to $master_after,\
      [format {%.3f to %.3f ns} $slew_before [get_property $pin slew_max]]"
  }
}
utl::info FLW 983 "$resized drivers of macro inputs sized up"

# The same blind spot leaves the ECO's own buffers over their load limit where they drive long
# wires (run T15: 11 of them, up to 401.6 fF against 300 fF), so each new cell whose estimated
# output slew is over the target is sized up too. Hold buffers drive short wires and keep their size.
set outputs_resized 0
foreach inst [$block getInsts] {
  if {[dict exists $::before [$inst getName]] || [[$inst getMaster] getType] ne "CORE"} continue
  foreach output [get_pins -quiet -of_objects [get_cells [$inst getName]] -filter "direction == output"] {
    if {[get_property $output slew_max] <= $slew_target} continue
    set slew_before [get_property $output slew_max]
    set master_before [[$inst getMaster] getName]
    foreach candidate [xtc_larger $master_before] {
      replace_cell [get_cells [$inst getName]] $candidate
      if {[get_property $output slew_max] <= $slew_target} break
    }
    if {[[$inst getMaster] getName] ne $master_before} {
      incr outputs_resized
      utl::info FLW 985 "[$inst getName] $master_before to [[$inst getMaster] getName],\
        [format {%.3f to %.3f ns} $slew_before [get_property $output slew_max]] at its output"
    }
  }
}
utl::info FLW 986 "$outputs_resized new cells sized up for their load"

# resized and new cells are legalized with the other edits, every unchanged cell held
xtc_hold_cells old
detailed_placement {*}[env_var_or_empty DETAIL_PLACEMENT_ARGS]
xtc_release_cells
check_placement -verbose
