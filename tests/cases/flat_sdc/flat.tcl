set case $::env(XTC_CASE)
set form $::env(XTC_FORM)
set out $::env(XTC_OUT)
source scripts/sdc_exceptions.tcl

# the block's netlist linked under u_block
read_liberty $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_verilog $case/block.v
read_verilog $case/top.v
link_design top

# the written constraints, as the flat timing reads them
log_begin $out/${form}_sdc.log
set status [catch {read_sdc_exceptions $out/$form.sdc} message]
log_end
set failures {}
set log [open $out/${form}_sdc.log]
foreach line [split [read $log] \n] {
  if {[regexp {^(Warning|Error)} $line]} { lappend failures "sdc: $line" }
}
close $log
if {$status} { lappend failures "sdc: $message" }

# a search frees the path ends of the one before
proc required {pin side} {
  set end [lindex [find_timing_paths -to [get_pins $pin] -path_delay $side] 0]
  return [format %.2f [sta::time_sta_ui [$end data_required_time]]]
}
puts "required at u_block/u_register/D: setup [required u_block/u_register/D max] ns,\
  hold [required u_block/u_register/D min] ns"

foreach problem [unheld_exceptions] { lappend failures "exceptions: $problem" }
foreach failure $failures { puts "FAIL $failure" }
puts "flat check: [expr {[llength $failures] ? "FAIL" : "PASS"}]"
