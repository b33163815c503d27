export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(XTC_ROOT)/flow/xtc_part/post_global_place_skip_io.tcl
export PRE_IO_PLACEMENT_TCL = $(XTC_ROOT)/flow/xtc_part/pins.tcl

export PLACE_DENSITY = 0.65
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1

export HOLD_SLACK_MARGIN = 0.05
export SETUP_SLACK_MARGIN = 0.0
export POST_DETAIL_PLACE_TCL = $(XTC_ROOT)/flow/xtc_part/post_place.tcl
export POST_REPAIR_TIMING_POST_PLACE_TCL = $(XTC_ROOT)/flow/xtc_part/repair_place.tcl
