export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(XTC_ROOT)/flow/xtc_part/post_global_place_skip_io.tcl
export PRE_IO_PLACEMENT_TCL = $(XTC_ROOT)/flow/xtc_part/pins.tcl

export PLACE_DENSITY = 0.65
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1

export HOLD_SLACK_MARGIN = 0.05
# Setup read 0.11 ns short at sign-off where the flow saw it met (run P5), so repair keeps a margin.
# The same run broke the slew limit at a clock gate's enable and the SRAMs' load limit.
export SETUP_SLACK_MARGIN = 0.1
export SLEW_MARGIN = 20
export CAP_MARGIN = 20
export POST_GLOBAL_PLACE_TCL = $(XTC_ROOT)/flow/xtc_part/sram_capture.tcl
export POST_DETAIL_PLACE_TCL = $(XTC_ROOT)/flow/xtc_part/post_place.tcl
export POST_REPAIR_TIMING_POST_PLACE_TCL = $(XTC_ROOT)/flow/xtc_part/repair_place.tcl
