source /opt/signoff/sdc.tcl

proc xtc_budget {outside budget inputs outputs} {
  if {[llength $inputs]} {
    set_input_delay {*}$outside -max $budget $inputs
    set_input_delay {*}$outside -min 0.0 $inputs
  }
  if {[llength $outputs]} {
    set_output_delay {*}$outside -max $budget $outputs
    set_output_delay {*}$outside -min 0.0 $outputs
  }
}

# each partition's chains against its own group's clock, group 0 first
set partition_chains [llength [get_pins u_part_0/scan_in*]]
for {set group 0} {$group < 4} {incr group} {
  set inputs {}
  set outputs {}
  for {set chain 0} {$chain < $partition_chains} {incr chain} {
    set index [expr {$group * $partition_chains + $chain}]
    lappend inputs [get_ports "scan_in\[$index\]"]
    lappend outputs [get_ports "scan_out\[$index\]"]
  }
  xtc_budget [at_mean_arrival scan_clk$group] 8.0 $inputs $outputs
}

# the top's own chains and every other port against group 4
set own_inputs {}
set own_outputs {}
set total [llength [get_ports scan_in*]]
for {set index [expr {4 * $partition_chains}]} {$index < $total} {incr index} {
  lappend own_inputs [get_ports "scan_in\[$index\]"]
  lappend own_outputs [get_ports "scan_out\[$index\]"]
}
xtc_budget [at_mean_arrival scan_clk4] 8.0 \
  [concat $own_inputs [get_ports {rst_n test_mode scan_en tin_valid tin_data[*] tin_sos tin_sync tout_ready
                                  cin_valid cin_data[*] cin_last cout_ready}]] \
  [concat $own_outputs [get_ports {tin_ready tout_valid tout_data[*] tout_sos tout_sync
                                   cin_ready cout_valid cout_data[*] cout_last}]]
