source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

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

# tone input and output
xtc_budget $outside 3.4 [get_ports {tin_valid tin_data[*] tin_sos tin_sync}] [get_ports tin_ready]
xtc_budget $outside 4.2 [get_ports tout_ready] [get_ports {tout_valid tout_data[*] tout_sos tout_sync}]

# configuration requests and replies
xtc_budget $outside 4.6 [get_ports {cin_valid cin_data[*] cin_last cout_ready}] \
  [get_ports {cin_ready cout_valid cout_data[*] cout_last}]
