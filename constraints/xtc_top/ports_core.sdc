source constraints/xtc_top/ports_data.sdc

# reset and test
xtc_budget $outside [expr {0.4 * 8.4918}] [get_ports {test_mode scan_en scan_in[*]}] [get_ports {scan_out[*]}]

# rst_n counts from clk's source, not from the registers' mean arrival, because its bound below
# ignores clock latency
xtc_budget [list -clock clk] [expr {0.4 * 8.4918}] [get_ports rst_n] {}

# rst_n is asserted asynchronously and released through a two-stage synchronizer in every level,
# so it is bounded instead of timed as a clocked input: one period lets the release reach the
# top's and all four partitions' synchronizers in the same cycle
set_max_delay 8.4918 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# With test_mode and scan_en at 0 the chains do not shift and the tester samples no scan output, so
# scan_out has no functional path: a partition's last flop would otherwise drive it across the die
# in 5 ns. It keeps its budget and is timed in shift and capture mode against the scan clocks.
set_false_path -to [get_ports scan_out*]

# With scan_en at 0 a chain's first flop takes D, so scan_in reaches no register in these modes;
# the functional runs of the bench change scan_in on every clock and still match the model.
# scan_in keeps a bound of one scan clock period, as a false path would leave the chain heads
# unconstrained, and the chain heads far from the south edge need more than clk's budget.
set_max_delay 20.0 -from [get_ports scan_in*]
