XTC_TOP_BUILD = build/xtc_top
XTC_TOP_RESULTS = $(XTC_TOP_BUILD)/results/ihp-sg13g2/xtc_top/base
XTC_TOP_STAMPS = $(XTC_TOP_BUILD)/stamps
XTC_TOP_ECO_RESULTS = $(XTC_TOP_BUILD)/results/ihp-sg13g2/xtc_top/eco
XTC_TOP_PLACED = $(XTC_TOP_RESULTS)/3_place.odb

# the partitions are macros here: their RTL stays out of the top's synthesis
XTC_TOP_RTL ?= $(shell python3 -c 'import json; print(" ".join(f for f in json.load(open("design.json"))["files"] if not f.startswith("rtl/part/")))')
XTC_PART_VIEWS ?= build/xtc_part/abstract
XTC_TOP_VIEWS = $(addprefix $(XTC_PART_VIEWS)/,xtc_part.lef xtc_part_slow.lib xtc_part_typ.lib xtc_part_fast.lib)

XTC_TOP_ORFS = XTC_RTL="$(abspath $(XTC_TOP_RTL))" XTC_PART_VIEWS=$(abspath $(XTC_PART_VIEWS)) \
  $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/xtc_top/config.mk
XTC_TOP_OPENROAD = openroad -no_init -no_splash -threads 4 -exit

.PHONY: xtc_top-synth xtc_top-floorplan xtc_top-place xtc_top-early xtc_top-check xtc_top-pins xtc_top-pin-access \
  xtc_top-image xtc_top-image-routed xtc_top-cts xtc_top-route xtc_top-final xtc_top-eco

xtc_top-synth: $(XTC_TOP_RESULTS)/1_synth.odb
xtc_top-floorplan: $(XTC_TOP_RESULTS)/2_floorplan.odb
xtc_top-place: $(XTC_TOP_STAMPS)/place.checked
xtc_top-cts: $(XTC_TOP_RESULTS)/4_cts.odb
xtc_top-route: $(XTC_TOP_RESULTS)/5_route.odb
xtc_top-final: $(XTC_TOP_RESULTS)/6_final.gds
xtc_top-eco: $(XTC_TOP_ECO_RESULTS)/6_final.gds

# a stage reruns when the content of its own inputs changes
define xtc_top_inputs
$(XTC_TOP_STAMPS)/$(1).inputs: xtc_top-always
	@mkdir -p $$(@D)
	@(sha256sum $$(sort $(2)); $(or $(3),true)) > $$@.new
	@cmp -s $$@.new $$@ && rm $$@.new || mv $$@.new $$@
endef

# synthesis reads only the head of config.mk, up to its floorplan settings
$(eval $(call xtc_top_inputs,synth,$(XTC_TOP_RTL) $(XTC_TOP_VIEWS),sed '/^# floorplan/q' flow/xtc_top/config.mk))
$(eval $(call xtc_top_inputs,floorplan,scripts/floorplan_top.py flow/xtc_top/config.mk \
  $(addprefix constraints/xtc_top/,flow.sdc clocks_core.sdc clocks_scan.sdc boundary.sdc ports_data.sdc) \
  flow/common/scan_replace.tcl \
  $(addprefix flow/xtc_top/,floorplan.tcl tapcell.tcl pdn.tcl supply.tcl tracks.tcl fastroute.tcl)))
$(eval $(call xtc_top_inputs,place,flow/xtc_top/config.mk flow/xtc_top/scan_stitch.tcl flow/xtc_top/detail_place.tcl))
$(eval $(call xtc_top_inputs,check,flow/xtc_top/place_check.tcl $(wildcard constraints/xtc_top/*.sdc)))
$(eval $(call xtc_top_inputs,cts,flow/xtc_top/route.mk flow/xtc_top/pre_cts.tcl flow/xtc_top/post_cts.tcl flow/xtc_top/clock_fanout.tcl flow/xtc_top/clock_gates.tcl flow/common/post_cts.tcl constraints/xtc_top/flow.sdc))
$(eval $(call xtc_top_inputs,route,flow/xtc_top/route.mk flow/xtc_top/antenna_cells.tcl flow/common/pre_route.tcl))
$(eval $(call xtc_top_inputs,eco,flow/common/eco.tcl flow/common/eco_diodes.tcl flow/xtc_top/eco_resize.tcl constraints/xtc_top/flow.sdc,\
  echo '$$(XTC_TOP_ECO_HOLD_MARGIN) $$(XTC_TOP_ECO_MACRO_SLEW) $$(XTC_TOP_ECO_LOAD_TARGET) $$(XTC_TOP_ECO_SRAM_DIODE_REACH)'))

$(XTC_PART_VIEWS)/%:
	$(MAKE) --no-print-directory xtc_part-abstract

$(XTC_TOP_RESULTS)/1_synth.odb: $(XTC_TOP_STAMPS)/synth.inputs
	$(XTC_TOP_ORFS) clean_synth
	$(XTC_TOP_ORFS) synth

$(XTC_TOP_BUILD)/floorplan.mk: $(XTC_TOP_RESULTS)/1_synth.odb $(XTC_TOP_STAMPS)/floorplan.inputs
	$(XTC_TOP_OPENROAD) -python scripts/floorplan_top.py --odb $< --output-mk $@ --output-tcl $(XTC_TOP_BUILD)/floorplan.tcl

# the flow SDC is read afresh here, so a change of constraints restarts at the floorplan
$(XTC_TOP_RESULTS)/2_floorplan.odb: $(XTC_TOP_BUILD)/floorplan.mk $(XTC_TOP_STAMPS)/floorplan.inputs
	cp constraints/xtc_top/flow.sdc $(XTC_TOP_RESULTS)/1_synth.sdc
	$(XTC_TOP_ORFS) do-floorplan

$(XTC_TOP_PLACED): $(XTC_TOP_RESULTS)/2_floorplan.odb $(XTC_TOP_STAMPS)/place.inputs
	$(XTC_TOP_ORFS) do-place

# the flow's SDC and each mode's against the placed netlist
$(XTC_TOP_STAMPS)/place.checked: $(XTC_TOP_PLACED) $(XTC_TOP_STAMPS)/check.inputs
	for mode in flow func bist shift capture; do \
	  XTC_ODB=$(XTC_TOP_PLACED) XTC_SDC=constraints/xtc_top/$$mode.sdc XTC_PART_VIEWS=$(XTC_PART_VIEWS) \
	    XTC_FLOORPLAN=$(XTC_TOP_BUILD)/floorplan.tcl \
	    $(XTC_TOP_OPENROAD) flow/xtc_top/place_check.tcl > $(XTC_TOP_BUILD)/place_check_$$mode.log 2>&1; \
	  status=$$?; tail -n 4 $(XTC_TOP_BUILD)/place_check_$$mode.log; test $$status -eq 0 || exit 1; \
	done
	touch $@

$(XTC_TOP_RESULTS)/4_cts.odb: $(XTC_TOP_STAMPS)/place.checked $(XTC_TOP_STAMPS)/cts.inputs
	$(XTC_TOP_ORFS) clean_cts
	$(XTC_TOP_ORFS) do-cts

$(XTC_TOP_RESULTS)/5_route.odb: $(XTC_TOP_RESULTS)/4_cts.odb $(XTC_TOP_STAMPS)/route.inputs
	$(XTC_TOP_ORFS) clean_route
	$(XTC_TOP_ORFS) do-route

# the partitions' GDS is merged in by the final stage
$(XTC_TOP_RESULTS)/6_final.gds: $(XTC_TOP_RESULTS)/5_route.odb $(XTC_PART_ECO_RESULTS)/6_final.gds
	$(XTC_TOP_ORFS) do-finish
	$(XTC_TOP_ORFS) do-gds

# The last misses are repaired on the routed database against the parasitics that sign-off extracts,
# one SPEF a corner, in a flow variant of its own, as for the partition.
XTC_TOP_EXTRACT = build/signoff/xtc_top.extract

# Hold into the partitions' ring and control inputs reads 0.03 ns worse in flat timing than
# against the partition's view (run T12 at the fast corner, -0.058 against -0.027 ns), so the
# top repairs hold to a margin that covers the difference.
XTC_TOP_ECO_HOLD_MARGIN = 0.1

# Drivers of the capture SRAMs' inputs are sized to 0.35 ns against the Liberty's 0.5952 ns, because
# the placement estimate reads these long nets 30% fast (run T14: 0.706 ns where sign-off read 1.018 ns).
XTC_TOP_ECO_MACRO_SLEW = 0.35

# Drivers at four fifths of the standard cells' 300 fF on the extracted wires get one size more.
# The ECO routes again the nets of the cells that its placement moves, and in rebuild R4 a port's
# 1 mm net grew from 198 to 259 fF of wire that way, which took its buffer from under 270 fF to 315.6 fF.
XTC_TOP_ECO_LOAD_TARGET = 0.24

# A capture SRAM's diodes stand beside its pins, behind the 10 um halo of its rows.
XTC_TOP_ECO_SRAM_DIODE_REACH = 50

$(XTC_TOP_EXTRACT)/parasitics/slow_1p08V_125C.spef: $(XTC_TOP_RESULTS)/6_final.gds
	$(SIGNOFF) run signoff/xtc_top.toml --only parasitics -D variant=base -D part_views=$(XTC_PART_VIEWS) -j 8 \
	  --out $(XTC_TOP_EXTRACT)

XTC_TOP_ECO1_RESULTS = $(XTC_TOP_BUILD)/results/ihp-sg13g2/xtc_top/eco1
$(XTC_TOP_ECO1_RESULTS)/6_final.gds: $(XTC_TOP_RESULTS)/6_final.gds $(XTC_TOP_STAMPS)/eco.inputs \
    $(XTC_TOP_EXTRACT)/parasitics/slow_1p08V_125C.spef
	mkdir -p $(XTC_TOP_ECO1_RESULTS)
	XTC_ECO_ODB=$(abspath $(XTC_TOP_RESULTS))/6_final.odb XTC_ECO_SPEF=$(abspath $(XTC_TOP_EXTRACT))/parasitics \
	  XTC_ECO_OUT=$(abspath $(XTC_TOP_ECO1_RESULTS))/6_1_fill XTC_ECO_SETUP_MARGIN=0.05 XTC_ECO_HOLD_MARGIN=$(XTC_TOP_ECO_HOLD_MARGIN) \
	  XTC_ECO_HOOKS="$(CURDIR)/flow/xtc_top/eco_resize.tcl $(CURDIR)/flow/common/eco_diodes.tcl" XTC_ECO_MACROS="RM_IHPSG13_*" XTC_ECO_MACRO_SLEW=$(XTC_TOP_ECO_MACRO_SLEW) \
	  XTC_ECO_LOAD_TARGET=$(XTC_TOP_ECO_LOAD_TARGET) \
	  XTC_ECO_SRAM_DIODES=1 XTC_ECO_SRAM_DIODE_REACH=$(XTC_TOP_ECO_SRAM_DIODE_REACH) \
	  $(XTC_TOP_ORFS) FLOW_VARIANT=eco1 run RUN_SCRIPT=$(CURDIR)/flow/common/eco.tcl
	$(XTC_TOP_ORFS) FLOW_VARIANT=eco1 do-6_report do-gds

# The first round sizes drivers up for their load after its hold repair, and the estimate on its
# rerouted nets hides what that costs: at sign-off (rebuild R7) one capture-mode path into partition
# 0's ring input missed hold by 0.0028 ns, and a 408 um net behind an sg13g2_nand4_1, which has no
# larger drive, had 2.846 ns of slew against 2.507. So a second round repairs against sign-off's
# extraction of the first, as in the partition. It places no diode and leaves repair_design out,
# since the resizer takes the diodes beside the SRAM inputs for fanout. Its hooks buffer the drivers
# whose extracted slew is over the target, and give the gates that the strict antenna deck found
# over its limit more gate area.
XTC_TOP_EXTRACT1 = build/signoff/xtc_top.extract1

# four fifths of the standard cells' 2.507 ns slew limit at the slow corner, as for the load
XTC_TOP_ECO_SLEW_TARGET = 2.0

# Gates that the kit's antenna deck, changed so that a diode or driver counts only from the metal
# that joins it, finds over 220 in the first round's merged GDS (rebuild R7). The net comes from a
# partition output, whose wire inside the partition reaches the pin on Metal2 and Metal3 away from
# its driver, so the top's diode beside the gate, joined above Metal3, does not count there.
#   partition_output_22810/A  net ctl_rsp_data[117] from u_part_1  316.5 on Metal3
XTC_TOP_ECO_GATE_AREA_PINS = partition_output_22810/A

$(eval $(call xtc_top_inputs,eco2,flow/common/eco.tcl flow/common/eco_slew.tcl flow/common/eco_gate_area.tcl constraints/xtc_top/flow.sdc,\
  echo '$$(XTC_TOP_ECO_HOLD_MARGIN) $$(XTC_TOP_ECO_SLEW_TARGET) $$(XTC_TOP_ECO_GATE_AREA_PINS)'))

$(XTC_TOP_EXTRACT1)/parasitics/slow_1p08V_125C.spef: $(XTC_TOP_ECO1_RESULTS)/6_final.gds
	$(SIGNOFF) run signoff/xtc_top.toml --only parasitics -D variant=eco1 -D part_views=$(XTC_PART_VIEWS) -j 8 \
	  --out $(XTC_TOP_EXTRACT1)

$(XTC_TOP_ECO_RESULTS)/6_final.gds: $(XTC_TOP_ECO1_RESULTS)/6_final.gds $(XTC_TOP_STAMPS)/eco2.inputs \
    $(XTC_TOP_EXTRACT1)/parasitics/slow_1p08V_125C.spef
	mkdir -p $(XTC_TOP_ECO_RESULTS)
	XTC_ECO_ODB=$(abspath $(XTC_TOP_ECO1_RESULTS))/6_final.odb XTC_ECO_SPEF=$(abspath $(XTC_TOP_EXTRACT1))/parasitics \
	  XTC_ECO_OUT=$(abspath $(XTC_TOP_ECO_RESULTS))/6_1_fill XTC_ECO_SETUP_MARGIN=0.05 XTC_ECO_HOLD_MARGIN=$(XTC_TOP_ECO_HOLD_MARGIN) \
	  XTC_ECO_REPAIR_DESIGN=0 XTC_ECO_HOOKS="$(CURDIR)/flow/common/eco_slew.tcl $(CURDIR)/flow/common/eco_gate_area.tcl" \
	  XTC_ECO_SLEW_TARGET=$(XTC_TOP_ECO_SLEW_TARGET) XTC_ECO_GATE_AREA_PINS="$(XTC_TOP_ECO_GATE_AREA_PINS)" \
	  $(XTC_TOP_ORFS) FLOW_VARIANT=eco run RUN_SCRIPT=$(CURDIR)/flow/common/eco.tcl
	$(XTC_TOP_ORFS) FLOW_VARIANT=eco do-6_report do-gds

xtc_top-early: $(XTC_TOP_STAMPS)/place.checked
	signoff run signoff/xtc_top.toml -j 4 -D part_views=$(XTC_PART_VIEWS) --early $(XTC_TOP_PLACED)

xtc_top-check: $(XTC_TOP_STAMPS)/place.checked
	$(XTC_TOP_OPENROAD) -python scripts/check_floorplan_top.py --odb $(XTC_TOP_PLACED) \
	  --config flow/xtc_top/config.mk --floorplan $(XTC_TOP_BUILD)/floorplan.tcl --signoff signoff/xtc_top.common.toml \
	  --pins doc/pins/xtc_top_pins.csv

# The same rules on the routed database after the ECO, with its clock muxes beside their trunk ends.
# Nothing is rebuilt here: a missing database fails the check.
.PHONY: xtc_top-check-routed
xtc_top-check-routed:
	@test -s $(XTC_TOP_ECO_RESULTS)/6_final.odb || { echo "FAIL no routed database $(XTC_TOP_ECO_RESULTS)/6_final.odb"; exit 1; }
	$(XTC_TOP_OPENROAD) -python scripts/check_floorplan_top.py --odb $(XTC_TOP_ECO_RESULTS)/6_final.odb \
	  --config flow/xtc_top/config.mk --floorplan $(XTC_TOP_BUILD)/floorplan.tcl --signoff signoff/xtc_top.common.toml \
	  --pins doc/pins/xtc_top_pins.csv

# The floorplan places the top's pins for good, so the pin list is held to the floorplan's database
# without waiting for placement.
xtc_top-pins: $(XTC_TOP_RESULTS)/2_floorplan.odb
	$(XTC_TOP_OPENROAD) -python scripts/check_floorplan_top.py --only-pins --odb $< --pins doc/pins/xtc_top_pins.csv

# pin order for the FFT block in the notch, committed under doc/pins
.PHONY: pin-order
pin-order: $(XTC_TOP_ECO_RESULTS)/6_final.gds
	$(XTC_TOP_OPENROAD) -python scripts/pin_order.py --odb $(XTC_TOP_ECO_RESULTS)/6_final.odb --output doc/pins/xtc_top_pins.csv

xtc_top-pin-access: $(XTC_TOP_STAMPS)/place.checked
	XTC_ROOT=$(CURDIR) XTC_ODB=$(XTC_TOP_PLACED) XTC_PART_VIEWS=$(XTC_PART_VIEWS) XTC_REPORT=$(XTC_TOP_BUILD)/pin_access.rpt \
	  $(XTC_TOP_OPENROAD) flow/xtc_top/pin_access.tcl > $(XTC_TOP_BUILD)/pin_access.log 2>&1; \
	  status=$$?; cat $(XTC_TOP_BUILD)/pin_access.rpt; exit $$status

xtc_top-image: $(XTC_TOP_STAMPS)/place.checked
	XTC_ODB=$(XTC_TOP_PLACED) XTC_DEF=$(XTC_TOP_BUILD)/3_place.def $(XTC_TOP_OPENROAD) flow/xtc_top/image.tcl > /dev/null
	klayout -zz -rd def_file=$(XTC_TOP_BUILD)/3_place.def -rd image=$(XTC_TOP_BUILD)/xtc_top_placed.png \
	  -rd lefs="$(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef \
	    $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_1P_512x32_c2_bm_bist.lef $(abspath $(XTC_PART_VIEWS))/xtc_part.lef" \
	  -r flow/xtc_top/image.py

# the picture of the routed top after its ECO, signal layers shown
xtc_top-image-routed:
	@test -s $(XTC_TOP_ECO_RESULTS)/6_final.odb || { echo "FAIL no routed database $(XTC_TOP_ECO_RESULTS)/6_final.odb"; exit 1; }
	XTC_ODB=$(XTC_TOP_ECO_RESULTS)/6_final.odb XTC_DEF=$(XTC_TOP_BUILD)/6_final.def $(XTC_TOP_OPENROAD) flow/xtc_top/image.tcl > /dev/null
	klayout -zz -rd def_file=$(XTC_TOP_BUILD)/6_final.def -rd image=$(XTC_TOP_BUILD)/xtc_top_routed.png -rd routed=1 \
	  -rd lefs="$(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef \
	    $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_1P_512x32_c2_bm_bist.lef $(abspath $(XTC_PART_VIEWS))/xtc_part.lef" \
	  -r flow/xtc_top/image.py

.PHONY: xtc_top-always
xtc_top-always:
