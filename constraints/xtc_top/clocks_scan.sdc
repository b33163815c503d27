# one scan clock per shift group, group g's rising edge g steps after group 0's
for {set group 0} {$group < 5} {incr group} {
  set rise [expr {$group * $scan_step}]
  create_clock -name scan_clk$group -period 20.0 -waveform [list $rise [expr {$rise + 10.0}]] [get_ports scan_clk$group]
}
set_clock_uncertainty -setup 0.6 [get_clocks scan_clk*]
set_clock_uncertainty -hold 0.05 [get_clocks scan_clk*]
