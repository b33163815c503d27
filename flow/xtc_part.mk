XTC_PART_BUILD = build/xtc_part
XTC_PART_RESULTS = $(XTC_PART_BUILD)/results/ihp-sg13g2/xtc_part/base
XTC_PART_ECO_RESULTS = $(XTC_PART_BUILD)/results/ihp-sg13g2/xtc_part/eco
XTC_PART_STAMPS = $(XTC_PART_BUILD)/stamps
XTC_PART_PLACED = $(XTC_PART_RESULTS)/3_6_place_repair_timing.odb
XTC_PART_RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/xtc_part.json"))["files"]))')
XTC_PART_ORFS = XTC_RTL="$(abspath $(XTC_PART_RTL))" $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/xtc_part/config.mk
XTC_PART_OPENROAD = openroad -no_init -no_splash -threads 8 -exit

# Expected final cell area in um2, from which scripts/floorplan_part.py sizes the
# core: 516,000 synthesized (ABC buffers removed) and 73,000 for the scan twins of
# 5,015 flops gave 703,000 after placement and its repair (+19%), and the clock
# tree and hold buffers are taken as 5% more.
XTC_PART_CELL_AREA = 740000

.PHONY: xtc_part-synth xtc_part-floorplan xtc_part-place xtc_part-abstract xtc_part-early xtc_part-check \
  xtc_part-cts xtc_part-route xtc_part-final xtc_part-eco xtc_part-views

xtc_part-synth: $(XTC_PART_RESULTS)/1_synth.odb
xtc_part-floorplan: $(XTC_PART_RESULTS)/2_floorplan.odb
xtc_part-place: $(XTC_PART_STAMPS)/place.checked
xtc_part-abstract: $(XTC_PART_BUILD)/abstract/xtc_part.lef
xtc_part-cts: $(XTC_PART_RESULTS)/4_cts.odb
xtc_part-route: $(XTC_PART_RESULTS)/5_route.odb
xtc_part-final: $(XTC_PART_RESULTS)/6_final.gds
xtc_part-eco: $(XTC_PART_ECO_RESULTS)/6_final.gds
xtc_part-views: $(XTC_PART_BUILD)/views/xtc_part.lef

# each stage reruns only when the content of its inputs changes
define xtc_part_inputs
$(XTC_PART_STAMPS)/$(1).inputs: FORCE
	@mkdir -p $$(@D)
	@(sha256sum $$(sort $(2)); echo '$(3)') > $$@.new
	@cmp -s $$@.new $$@ && rm $$@.new || mv $$@.new $$@
endef

$(eval $(call xtc_part_inputs,synth,$(XTC_PART_RTL) designs/xtc_part.json flow/xtc_part/config.mk flow/xtc_part/synth.mk,))
$(eval $(call xtc_part_inputs,floorplan,scripts/floorplan_part.py flow/xtc_part/floorplan.mk \
  $(wildcard constraints/xtc_part/*.sdc) flow/common/scan_replace.tcl \
  $(addprefix flow/xtc_part/,macro_place.tcl tapcell.tcl pdn.tcl tracks.tcl fastroute.tcl post_floorplan.tcl),\
  $(XTC_PART_CELL_AREA)))
$(eval $(call xtc_part_inputs,place,flow/xtc_part/place.mk flow/common/scan_stitch.tcl flow/xtc_part/check_place.tcl \
  $(addprefix flow/xtc_part/,pins.tcl post_global_place_skip_io.tcl sram_capture.tcl post_place.tcl repair_place.tcl),))
$(eval $(call xtc_part_inputs,abstract,flow/xtc_part/abstract.tcl $(wildcard constraints/xtc_part/*.sdc),))
$(eval $(call xtc_part_inputs,cts,flow/xtc_part/route.mk flow/common/post_cts.tcl constraints/xtc_part/flow.sdc,))
# The flow's constraints give the SRAM clock pins a hold uncertainty of their own, which replaces
# the clock's setup uncertainty there, so the ECO sets sign-off's 0.25 ns on them again.
XTC_PART_ECO_SRAM_UNCERTAINTY = 0.25
# Diodes beside the gates behind the input ports stand within 30 um of their gates, and those of the
# SRAM inputs behind the SRAMs' 40 um halo. The functional address and enables get none: the diodes
# come after the ECO's timing repair, and the address path is the partition's worst, with about 1 ps
# of setup slack in rebuild R5, so their antenna ratios are left to the flow's repair and the strict deck.
XTC_PART_ECO_DIODE_REACH = 30
XTC_PART_ECO_SRAM_DIODE_REACH = 80
XTC_PART_ECO_SRAM_DIODE_SKIP = A_ADDR* A_MEN A_WEN A_REN
$(eval $(call xtc_part_inputs,eco,flow/common/eco.tcl flow/common/eco_diodes.tcl constraints/xtc_part/flow.sdc,\
  $(XTC_PART_ECO_SRAM_UNCERTAINTY) $(XTC_PART_ECO_DIODE_REACH) $(XTC_PART_ECO_SRAM_DIODE_REACH) $(XTC_PART_ECO_SRAM_DIODE_SKIP)))
$(eval $(call xtc_part_inputs,route,flow/xtc_part/route.mk flow/common/pre_route.tcl flow/common/antenna_margin.tcl,))

# The kit's SRAM Liberty gives A_DOUT a max_capacitance of 6.4e-14 in pF units, which stops
# the resizer (RSZ-0169). The flow reads a copy with the 0.064 pF that its load tables cover.
XTC_PART_SRAM_LIBS = $(addprefix $(XTC_PART_BUILD)/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_,\
  slow_1p08V_125C.lib typ_1p20V_25C.lib fast_1p32V_m55C.lib)

$(XTC_PART_BUILD)/lib/%.lib: $(FLOW_HOME)/platforms/ihp-sg13g2/lib/%.lib
	@mkdir -p $(@D)
	sed 's/max_capacitance  : "6.4e-14"/max_capacitance  : "0.064"/' $< > $@

$(XTC_PART_RESULTS)/1_synth.odb: $(XTC_PART_STAMPS)/synth.inputs $(XTC_PART_SRAM_LIBS)
	$(XTC_PART_ORFS) clean_synth
	$(XTC_PART_ORFS) synth

$(XTC_PART_BUILD)/outline.mk: $(XTC_PART_STAMPS)/floorplan.inputs
	python3 scripts/floorplan_part.py --cell-area $(XTC_PART_CELL_AREA) --output $@

# the flow SDC is read afresh here, so a change of constraints restarts at the floorplan
$(XTC_PART_RESULTS)/2_floorplan.odb: $(XTC_PART_RESULTS)/1_synth.odb $(XTC_PART_BUILD)/outline.mk \
    $(XTC_PART_STAMPS)/floorplan.inputs
	cp constraints/xtc_part/flow.sdc $(XTC_PART_RESULTS)/1_synth.sdc
	$(XTC_PART_ORFS) do-floorplan

$(XTC_PART_PLACED): $(XTC_PART_RESULTS)/2_floorplan.odb $(XTC_PART_STAMPS)/place.inputs
	$(XTC_PART_ORFS) do-place
	$(XTC_PART_ORFS) do-3_6_place_repair_timing

# layout with the flow's constraints, then the constraints of every mode
$(XTC_PART_STAMPS)/place.checked: $(XTC_PART_PLACED)
	XTC_ODB=$(XTC_PART_PLACED) XTC_SDC=constraints/xtc_part/flow.sdc XTC_LAYOUT=1 \
	  $(XTC_PART_OPENROAD) flow/xtc_part/check_place.tcl > $(XTC_PART_BUILD)/check_place.log 2>&1 \
	  || { tail -n 20 $(XTC_PART_BUILD)/check_place.log; exit 1; }
	for mode in func bist shift capture abstract; do \
	  XTC_ODB=$(XTC_PART_PLACED) XTC_SDC=constraints/xtc_part/$$mode.sdc XTC_LAYOUT=0 \
	    $(XTC_PART_OPENROAD) flow/xtc_part/check_place.tcl > $(XTC_PART_BUILD)/check_place_$$mode.log 2>&1 \
	    || { tail -n 20 $(XTC_PART_BUILD)/check_place_$$mode.log; exit 1; }; \
	done
	touch $@

# one corner per session, so that each view keeps its own clock-to-output
$(XTC_PART_BUILD)/abstract/xtc_part.lef: $(XTC_PART_STAMPS)/place.checked $(XTC_PART_STAMPS)/abstract.inputs
	@mkdir -p $(@D)
	for corner in slow typ fast; do \
	  XTC_ODB=$(XTC_PART_PLACED) XTC_CORNER=$$corner XTC_ABSTRACT=$(@D) \
	    $(XTC_PART_OPENROAD) flow/xtc_part/abstract.tcl || exit 1; \
	done

# the tree starts from the repaired placement, which the flow's own copy step would skip
$(XTC_PART_RESULTS)/4_cts.odb: $(XTC_PART_STAMPS)/place.checked $(XTC_PART_STAMPS)/cts.inputs
	cp $(XTC_PART_PLACED) $(XTC_PART_RESULTS)/3_place.odb
	$(XTC_PART_ORFS) clean_cts
	$(XTC_PART_ORFS) do-cts

$(XTC_PART_RESULTS)/5_route.odb: $(XTC_PART_RESULTS)/4_cts.odb $(XTC_PART_STAMPS)/route.inputs
	$(XTC_PART_ORFS) clean_route
	$(XTC_PART_ORFS) do-route

$(XTC_PART_RESULTS)/6_final.gds: $(XTC_PART_RESULTS)/5_route.odb
	$(XTC_PART_ORFS) do-finish
	$(XTC_PART_ORFS) do-gds

# The last misses are repaired on the routed database against its extracted parasitics, in a flow
# variant of its own, which then runs the flow's final report and GDS steps.
# Its parasitics are those that sign-off extracts, one SPEF a corner, from a run of its own.
# It runs on 4 threads, so that the top's routing can run beside it; a fixed count repeats exactly.
XTC_PART_EXTRACT = build/signoff/xtc_part.extract
XTC_PART_ECO_SPEF ?= $(XTC_PART_EXTRACT)/parasitics

$(XTC_PART_EXTRACT)/parasitics/slow_1p08V_125C.spef: $(XTC_PART_RESULTS)/6_final.gds
	$(SIGNOFF) run signoff/xtc_part.toml --only parasitics -D variant=base -j 8 --out $(XTC_PART_EXTRACT)

XTC_PART_ECO1_RESULTS = $(XTC_PART_BUILD)/results/ihp-sg13g2/xtc_part/eco1
$(XTC_PART_ECO1_RESULTS)/6_final.gds: $(XTC_PART_RESULTS)/6_final.gds $(XTC_PART_STAMPS)/eco.inputs \
    $(if $(filter $(XTC_PART_EXTRACT)/parasitics,$(XTC_PART_ECO_SPEF)),$(XTC_PART_EXTRACT)/parasitics/slow_1p08V_125C.spef)
	mkdir -p $(XTC_PART_ECO1_RESULTS)
	XTC_ECO_ODB=$(abspath $(XTC_PART_RESULTS))/6_final.odb XTC_ECO_SPEF=$(abspath $(XTC_PART_ECO_SPEF)) \
	  XTC_ECO_OUT=$(abspath $(XTC_PART_ECO1_RESULTS))/6_1_fill XTC_ECO_SETUP_MARGIN=0.05 XTC_ECO_HOLD_MARGIN=0.05 \
	  XTC_ECO_PIN_SETUP_UNCERTAINTY=$(XTC_PART_ECO_SRAM_UNCERTAINTY) XTC_ECO_UNCERTAIN_PINS="*/A_CLK" \
	  XTC_ECO_HOOKS=$(CURDIR)/flow/common/eco_diodes.tcl XTC_ECO_PORT_DIODES=1 XTC_ECO_CLOCK_PORTS=clk \
	  XTC_ECO_DIODE_REACH=$(XTC_PART_ECO_DIODE_REACH) XTC_ECO_SRAM_DIODES=1 XTC_ECO_SRAM_DIODE_SKIP="$(XTC_PART_ECO_SRAM_DIODE_SKIP)" \
	  XTC_ECO_MACROS="RM_IHPSG13_*" XTC_ECO_SRAM_DIODE_REACH=$(XTC_PART_ECO_SRAM_DIODE_REACH) \
	  $(XTC_PART_ORFS) FLOW_VARIANT=eco1 NUM_CORES=4 run RUN_SCRIPT=$(CURDIR)/flow/common/eco.tcl
	$(XTC_PART_ORFS) FLOW_VARIANT=eco1 NUM_CORES=4 do-6_report do-gds

# The first round's diodes and rerouted nets left one lane path 0.047 ns short at sign-off (rebuild
# R7), so a second round repairs timing against the extraction of the first. It adds no diode, and
# it leaves slew and load alone, which the first round met at sign-off: the resizer counts the
# diodes beside the SRAM inputs as fanout and would split those nets for nothing.
XTC_PART_EXTRACT1 = build/signoff/xtc_part.extract1

$(XTC_PART_EXTRACT1)/parasitics/slow_1p08V_125C.spef: $(XTC_PART_ECO1_RESULTS)/6_final.gds
	$(SIGNOFF) run signoff/xtc_part.toml --only parasitics -D variant=eco1 -j 8 --out $(XTC_PART_EXTRACT1)

$(XTC_PART_ECO_RESULTS)/6_final.gds: $(XTC_PART_ECO1_RESULTS)/6_final.gds $(XTC_PART_STAMPS)/eco.inputs \
    $(XTC_PART_EXTRACT1)/parasitics/slow_1p08V_125C.spef
	mkdir -p $(XTC_PART_ECO_RESULTS)
	XTC_ECO_ODB=$(abspath $(XTC_PART_ECO1_RESULTS))/6_final.odb XTC_ECO_SPEF=$(abspath $(XTC_PART_EXTRACT1))/parasitics \
	  XTC_ECO_OUT=$(abspath $(XTC_PART_ECO_RESULTS))/6_1_fill XTC_ECO_SETUP_MARGIN=0.05 XTC_ECO_HOLD_MARGIN=0.05 \
	  XTC_ECO_PIN_SETUP_UNCERTAINTY=$(XTC_PART_ECO_SRAM_UNCERTAINTY) XTC_ECO_UNCERTAIN_PINS="*/A_CLK" \
	  XTC_ECO_REPAIR_DESIGN=0 \
	  $(XTC_PART_ORFS) FLOW_VARIANT=eco NUM_CORES=4 run RUN_SCRIPT=$(CURDIR)/flow/common/eco.tcl
	$(XTC_PART_ORFS) FLOW_VARIANT=eco NUM_CORES=4 do-6_report do-gds

# views of the routed partition for the top, one corner per session as for the placed abstract
$(XTC_PART_BUILD)/views/xtc_part.lef: $(XTC_PART_ECO_RESULTS)/6_final.gds $(XTC_PART_STAMPS)/abstract.inputs
	@mkdir -p $(@D)
	for corner in slow typ fast; do \
	  XTC_ODB=$(XTC_PART_ECO_RESULTS)/6_final.odb XTC_SPEF=$(XTC_PART_ECO_RESULTS)/6_final.spef XTC_CORNER=$$corner XTC_ABSTRACT=$(@D) \
	    $(XTC_PART_OPENROAD) flow/xtc_part/abstract.tcl || exit 1; \
	done

xtc_part-early: $(XTC_PART_STAMPS)/place.checked
	signoff run signoff/xtc_part.toml -j 4 --early $(XTC_PART_PLACED)

xtc_part-check: $(XTC_PART_STAMPS)/place.checked
	python3 scripts/check_floorplan_part.py --odb $(XTC_PART_PLACED) --config flow/xtc_part/config.mk

# The same rules on the routed database after the ECO, whose cell area is final. Nothing is rebuilt
# here: a missing database fails the check.
.PHONY: xtc_part-check-routed
xtc_part-check-routed:
	@test -s $(XTC_PART_ECO_RESULTS)/6_final.odb || { echo "FAIL no routed database $(XTC_PART_ECO_RESULTS)/6_final.odb"; exit 1; }
	python3 scripts/check_floorplan_part.py --odb $(XTC_PART_ECO_RESULTS)/6_final.odb --config flow/xtc_part/config.mk

.PHONY: FORCE
FORCE:
