export XTC_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))../..)
export XTC_BUILD = $(XTC_ROOT)/build/xtc_top
export WORK_HOME = $(XTC_BUILD)

export DESIGN_NAME = xtc_top
export PLATFORM = ihp-sg13g2
export NUM_CORES = 8

# design
ifeq ($(strip $(XTC_RTL)),)
  $(error XTC_RTL names no RTL; run the flow through flow/xtc_top.mk)
endif
export VERILOG_FILES = $(XTC_RTL)
export SDC_FILE = $(XTC_ROOT)/constraints/xtc_top/flow.sdc

# partitions from their abstract, capture SRAMs from the kit
export XTC_PART_VIEWS ?= $(XTC_ROOT)/build/xtc_part/abstract
XTC_SRAM = RM_IHPSG13_1P_512x32_c2_bm_bist
XTC_SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
export ADDITIONAL_LEFS = $(XTC_SRAM_DIR)/lef/$(XTC_SRAM).lef $(XTC_PART_VIEWS)/xtc_part.lef
export ADDITIONAL_GDS = $(XTC_SRAM_DIR)/gds/$(XTC_SRAM).gds \
  $(XTC_ROOT)/build/xtc_part/results/ihp-sg13g2/xtc_part/eco/6_final.gds
export ADDITIONAL_LIBS = $(XTC_SRAM_DIR)/lib/$(XTC_SRAM)_typ_1p20V_25C.lib $(XTC_PART_VIEWS)/xtc_part_typ.lib
export ADDITIONAL_TYP_LIBS = $(ADDITIONAL_LIBS)
export ADDITIONAL_SLOW_LIBS = $(XTC_SRAM_DIR)/lib/$(XTC_SRAM)_slow_1p08V_125C.lib $(XTC_PART_VIEWS)/xtc_part_slow.lib
export ADDITIONAL_FAST_LIBS = $(XTC_SRAM_DIR)/lib/$(XTC_SRAM)_fast_1p32V_m55C.lib $(XTC_PART_VIEWS)/xtc_part_fast.lib

# repair sees both corners, synthesis maps against the slow one
export CORNERS = slow fast
export LIB_FILES = $(SLOW_LIB_FILES)

# synthesis
export SYNTH_HDL_FRONTEND = slang
export ABC_AREA = 1
export ABC_CLOCK_PERIOD_IN_PS = 8491.8

# floorplan on the L, sized by scripts/floorplan_top.py
-include $(XTC_BUILD)/floorplan.mk
export XTC_FLOORPLAN = $(XTC_BUILD)/floorplan.tcl
export MAKE_TRACKS = $(XTC_ROOT)/flow/xtc_top/tracks.tcl
export FASTROUTE_TCL = $(XTC_ROOT)/flow/xtc_top/fastroute.tcl
export POST_FLOORPLAN_TCL = $(XTC_ROOT)/flow/xtc_top/floorplan.tcl
export TAPCELL_TCL = $(XTC_ROOT)/flow/xtc_top/tapcell.tcl
export PDN_TCL = $(XTC_ROOT)/flow/xtc_top/pdn.tcl
export POST_PDN_TCL = $(XTC_ROOT)/flow/xtc_top/supply.tcl
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = TopMetal1

# placement
export POST_GLOBAL_PLACE_TCL = $(XTC_ROOT)/flow/xtc_top/scan_stitch.tcl
export POST_DETAIL_PLACE_TCL = $(XTC_ROOT)/flow/xtc_top/detail_place.tcl
export PLACE_DENSITY = 0.60
export GPL_TIMING_DRIVEN = 1
# the partitions and the notch read as full tiles to the placer's congestion estimate, which then
# inflates the top's few cells for nothing and takes most of the run
export GPL_ROUTABILITY_DRIVEN = 0
# repair can drop a buffer over a partition, up to half its width from the nearest row
export DETAIL_PLACEMENT_ARGS = -max_displacement {1500 250}
# routed nets came out up to 34% over the load limit that placement had met (run T10)
export CAP_MARGIN = 20
export SLEW_MARGIN = 20
export HOLD_SLACK_MARGIN = 0.05
export SETUP_SLACK_MARGIN = 0.0
include $(XTC_ROOT)/flow/xtc_top/route.mk
