# path counts of find_timing_paths on the two-flop case, before and after one search
# sta -no_init -no_splash -exit tests/cases/flat_sdc/search.tcl
set case tests/cases/flat_sdc
read_liberty $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_verilog $case/block.v
read_verilog $case/top.v
link_design top
source $case/clocks.sdc

proc count {label args} {
  set paths [find_timing_paths {*}$args -path_delay max -group_path_count 100 -endpoint_path_count 10]
  puts "$label: [llength $paths]"
}

count "fresh session, -from launch_clk -through u_block/d" -from [get_clocks launch_clk] -through [get_pins u_block/d]
report_checks > /dev/null
foreach pin {u_block/d u_launch/Q} {
  count "after a search, -from launch_clk -through $pin" -from [get_clocks launch_clk] -through [get_pins $pin]
  count "after a search, -through $pin" -through [get_pins $pin]
  count "after a search, -through $pin -to capture_clk" -through [get_pins $pin] -to [get_clocks capture_clk]
}
