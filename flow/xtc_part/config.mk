export XTC_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))../..)
export XTC_BUILD = $(XTC_ROOT)/build/xtc_part
export WORK_HOME = $(XTC_BUILD)

export DESIGN_NAME = xtc_part
export PLATFORM = ihp-sg13g2
export NUM_CORES = 8

# design
ifeq ($(strip $(XTC_RTL)),)
  $(error XTC_RTL names no RTL; run the flow through flow/xtc_part.mk)
endif
export VERILOG_FILES = $(XTC_RTL)
export SDC_FILE = $(XTC_ROOT)/constraints/xtc_part/flow.sdc
export XTC_SRAM_A ?= *sram_a*
export XTC_SRAM_B ?= *sram_b*

XTC_SRAM = RM_IHPSG13_1P_512x64_c2_bm_bist
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/$(XTC_SRAM).lef
export ADDITIONAL_GDS = $(PLATFORM_DIR)/gds/$(XTC_SRAM).gds
export ADDITIONAL_LIBS = $(XTC_BUILD)/lib/$(XTC_SRAM)_typ_1p20V_25C.lib
export ADDITIONAL_TYP_LIBS = $(XTC_BUILD)/lib/$(XTC_SRAM)_typ_1p20V_25C.lib
export ADDITIONAL_SLOW_LIBS = $(XTC_BUILD)/lib/$(XTC_SRAM)_slow_1p08V_125C.lib
export ADDITIONAL_FAST_LIBS = $(XTC_BUILD)/lib/$(XTC_SRAM)_fast_1p32V_m55C.lib

# repair sees both corners, synthesis maps against the slow one
export CORNERS = slow fast
export LIB_FILES = $(SLOW_LIB_FILES)

include $(XTC_ROOT)/flow/xtc_part/synth.mk
include $(XTC_ROOT)/flow/xtc_part/floorplan.mk
include $(XTC_ROOT)/flow/xtc_part/place.mk
include $(XTC_ROOT)/flow/xtc_part/route.mk
