read_liberty $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_verilog $::env(XTC_CASE)/block.v
link_design block
read_sdc $::env(XTC_CASE)/block.sdc
write_timing_model -library_name block -cell_name block $::env(XTC_OUT)/block.lib
