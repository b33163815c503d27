set case $::env(XTC_CASE)
set form $::env(XTC_FORM)
set out $::env(XTC_OUT)
source scripts/sdc_exceptions.tcl

# the block as a Liberty macro, as in the top's own runs
read_liberty $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $out/block.lib
read_verilog $case/top.v
link_design top

proc required {pin side} {
  set end [lindex [find_timing_paths -to [get_pins $pin] -path_delay $side] 0]
  return [format %.2f [sta::time_sta_ui [$end data_required_time]]]
}

read_sdc $case/clocks.sdc
set setup_before [required u_block/d max]
set hold_before [required u_block/d min]
read_sdc_exceptions $case/$form.sdc
set setup_after [required u_block/d max]
set hold_after [required u_block/d min]
puts "required at u_block/d: setup $setup_before ns, hold $hold_before ns without the exceptions"
puts "required at u_block/d: setup $setup_after ns, hold $hold_after ns with the exceptions"

# written as the hand-off writes the top's constraints
set_cmd_units -time ns -capacitance pF
write_sdc -no_timestamp -digits 6 $out/$form.sdc
set problems [block_endpoints [get_cells u_block]]
foreach problem $problems { puts "refused: $problem" }

# kept when setup moves by one period and hold stays
set kept [expr {abs($setup_after - $setup_before - 20.0) < 0.01 && $hold_after == $hold_before ? "kept" : "unused"}]
puts "macro view: exceptions $kept, written SDC [expr {[llength $problems] ? "refused" : "accepted"}]"
