# Gated branches. The tree builder gives each clock gate's net a tree of its own and joins the gate
# to group 4's tree up to 1.8 ns early at the slow corner, so every gate gets a chain of buffers
# ahead of its clock input that brings its registers to the mean of the ungated ones.
global gate_buffer
set gate_buffer sg13g2_buf_4
# latency is read from clk alone, with the clock muxes held on it
set_case_analysis 0 [get_ports test_mode]
set_propagated_clock [all_clocks]
estimate_parasitics -placement

proc xtc_tree_sinks {net} {
  set registers {}
  set gates {}
  if {$net eq ""} {
    return [list {} {}]
  }
  foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
    set cell [get_cells -of_objects $pin]
    set master [get_property $cell ref_name]
    if {[string match sg13g2_buf_* $master] || [string match sg13g2_inv_* $master]} {
      lassign [xtc_tree_sinks [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]]] more_registers more_gates
      lappend registers {*}$more_registers
      lappend gates {*}$more_gates
    } elseif {$master eq "sg13g2_slgcp_1"} {
      lappend gates $cell
    } elseif {![string match RM_* $master]} {
      lappend registers $pin
    }
  }
  return [list $registers $gates]
}

proc xtc_mean_arrival {pins} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
  }
  return [expr {$sum / [llength $pins]}]
}

set mux4_net [get_nets -of_objects [get_pins u_clock_mux_4*/X]]
lassign [xtc_tree_sinks $mux4_net] ungated gates
set target [xtc_mean_arrival $ungated]
utl::info FLW 981 "[llength $ungated] ungated registers of group 4 at [format %.3f $target] ns, [llength $gates] clock gates"

# three passes, each taking 0.12 ns a buffer against what is left
foreach pass {1 2 3} {
  set inserted 0
  foreach gate $gates {
    set gate_pin [get_pins -of_objects $gate -filter "lib_pin_name == CLK"]
    lassign [xtc_tree_sinks [get_nets -of_objects [get_pins -of_objects $gate -filter "lib_pin_name == GCLK"]]] gated
    set early [expr {$target - [xtc_mean_arrival $gated]}]
    if {$early < 0.12} continue
    set count [expr {int(floor($early / 0.12))}]
    lassign [[sta::sta_to_db_pin $gate_pin] getAvgXY] found x y
    set location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
    for {set index 0} {$index < $count} {incr index} {
      insert_buffer -buffer_cell $gate_buffer -load_pins $gate_pin -location $location \
        -buffer_name gate_delay_ -net_name gate_delay_
      incr inserted
    }
    utl::info FLW 982 "pass $pass: [get_full_name $gate] [llength $gated] registers [format %.3f $early] ns early, $count buffers"
  }
  estimate_parasitics -placement
}
unset_case_analysis [get_ports test_mode]
