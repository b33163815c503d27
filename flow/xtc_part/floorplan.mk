# outline from scripts/floorplan_part.py
-include $(XTC_BUILD)/outline.mk

export MAKE_TRACKS = $(XTC_ROOT)/flow/xtc_part/tracks.tcl
export FASTROUTE_TCL = $(XTC_ROOT)/flow/xtc_part/fastroute.tcl
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5

export POST_FLOORPLAN_TCL = $(XTC_ROOT)/flow/xtc_part/post_floorplan.tcl
export MACRO_PLACE_HALO = $(XTC_MACRO_HALO) $(XTC_MACRO_HALO)
export MACRO_PLACEMENT_TCL = $(XTC_ROOT)/flow/xtc_part/macro_place.tcl
export TAPCELL_TCL = $(XTC_ROOT)/flow/xtc_part/tapcell.tcl
export PDN_TCL = $(XTC_ROOT)/flow/xtc_part/pdn.tcl
