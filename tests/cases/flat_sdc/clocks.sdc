# the launching edge 4 ns ahead of the block's, as between neighbouring shift groups
create_clock -name launch_clk -period 20.0 -waveform {16.0 26.0} [get_ports launch_clk]
create_clock -name capture_clk -period 20.0 -waveform {0.0 10.0} [get_ports capture_clk]
set_input_delay 2.0 -clock launch_clk [get_ports in]
