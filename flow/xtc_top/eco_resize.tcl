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

# drivers of the macros' inputs, each sized up until its pin's slew is under the target
proc xtc_size_macro_drivers {slew_target} {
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
  return $resized
}

# Nets that the repairs left alone still carry sign-off's extracted wires, so their drivers are
# sized against those first. The placement estimate reads such a net far too fast (rebuild R3:
# capture SRAM 0's A_ADDR[5] at 0.778 ns at sign-off, under the target in the estimate).
set slew_target $::env(XTC_ECO_MACRO_SLEW)
set resized [xtc_size_macro_drivers $slew_target]
utl::info FLW 987 "$resized drivers of macro inputs sized up on the extracted wires"

# The ECO's repairs see no wire on the nets that they make (EST-0027), so one of their buffers can
# drive hundreds of microns alone: run T14 had sg13g2_buf_1 cells 400 um from capture SRAM pins, at
# up to 1.018 ns against the Liberty's 0.5952 ns. With estimated wires on the legalized edits, the
# drivers of the macros' inputs are sized up until the slew is under the target.
estimate_parasitics -placement
set resized [xtc_size_macro_drivers $slew_target]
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

# The scan inputs join their chains after the flow has buffered the ports, so a chain's first flop
# can hang on its port with only the hold repair's delay cell, if any, between (rebuild R3:
# scan_in[73] at the SCD pin of u_decoder.word_data[1]). Each scan input whose net reaches any
# other cell gets a buffer beside its pin, and the diodes stay on the port's side.
set port_buffer_master [[ord::get_db] findMaster sg13g2_buf_2]
set port_buffers 0
foreach bterm [$block getBTerms] {
  if {![string match {scan_in*} [$bterm getName]] || [set net [$bterm getNet]] eq "NULL"} continue
  set loads {}
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[$master getType] eq "CORE" && ![regexp {^sg13g2_(buf|dlygate|antenna)} [$master getName]]} {
      lappend loads $iterm
    }
  }
  if {![llength $loads]} continue
  set name [$bterm getName]
  set buffer [odb::dbInst_create $block $port_buffer_master xtc_port_buf_$port_buffers]
  set load_net [odb::dbNet_create $block xtc_port_net_$port_buffers]
  incr port_buffers
  foreach iterm [$net getITerms] {
    if {![regexp {^sg13g2_antenna} [[[$iterm getInst] getMaster] getName]]} {
      $iterm disconnect
      $iterm connect $load_net
    }
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $load_net
  set pin_box [[lindex [$bterm getBPins] 0] getBBox]
  set core [$block getCoreArea]
  set x [expr {min(max([$pin_box xMin], [$core xMin]), [$core xMax] - [$port_buffer_master getWidth])}]
  set y [expr {min(max([$pin_box yMin], [$core yMin]), [$core yMax] - [$port_buffer_master getHeight])}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  utl::info FLW 988 "$name: [$buffer getName] between the port and its [llength $loads] loads"
}
utl::info FLW 989 "$port_buffers scan inputs buffered"

# resized and new cells are legalized with the other edits, every unchanged cell held
xtc_hold_cells old
detailed_placement {*}[env_var_or_empty DETAIL_PLACEMENT_ARGS]
xtc_release_cells
check_placement -verbose
