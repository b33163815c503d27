SHELL := /bin/bash
PYTHON ?= python3
SIGNOFF ?= signoff

.PHONY: all cases model-test bench bench-part lock ci ci-signoff ci-flow signoff signoff-part signoff-part-shift \
  signoff-top-flow signoff-top signoff-top-shift handoff clean

all: xtc_part-place xtc_top-place

-include flow/xtc_part.mk
-include flow/xtc_top.mk
-include flow/checks_sta.mk
-include flow/checks_sim.mk

# model and test cases
cases:
	$(PYTHON) model/gen_cases.py

model-test:
	$(PYTHON) model/test_xtc_model.py

# bench and source checks
bench:
	$(SIGNOFF) run signoff/xtc_top.toml --only lock,design,bench --out build/signoff/xtc_top.bench

bench-part:
	$(SIGNOFF) run signoff/xtc_part.toml --only lock,design,bench --out build/signoff/xtc_part.bench

clean:
	rm -rf build/*

# continuous integration, the README's test command
ci:
	$(PYTHON) model/test_xtc_model.py
	$(MAKE) -j2 --output-sync=target --no-print-directory ci-signoff ci-flow

# bench at both levels, coverage and mutants at the top
ci-signoff:
	$(SIGNOFF) run signoff/xtc_top.toml --only lock,design,bench,coverage,mutants -j 8 --out build/signoff/xtc_top.ci
	$(SIGNOFF) run signoff/xtc_part.toml --only lock,design,bench -j 8 --out build/signoff/xtc_part.ci

# The steps run one at a time with -j1. Once ci-signoff is done its job slot is free, and the
# flow's own make would otherwise start the stages of one step side by side.
ci-flow:
	$(MAKE) -j1 xtc_part-place
	$(MAKE) -j1 xtc_part-check
	$(MAKE) -j1 xtc_part-early
	$(MAKE) -j1 xtc_part-abstract
	$(MAKE) -j1 xtc_top-floorplan
	$(MAKE) -j1 xtc_top-pins

# every level to GDS from a clean checkout, ECOs included, then the sign-off command and the project's
# own checks; the top is routed against the routed partition's views
XTC_VIEWS = build/xtc_part/views
signoff: xtc_part-eco xtc_part-views
	$(MAKE) -j3 --output-sync=target signoff-part signoff-part-shift signoff-top-flow
# one top run at a time: two runs' DRC, LVS and drop solves together need more than the machine's 47 GB
	$(MAKE) -j1 signoff-top signoff-top-shift
# Every own check runs even after one fails, and the target fails if any check or verdict does.
# The scan shift simulation reads the test description, which is written for the new netlists first.
	status=0; \
	$(MAKE) -k flat-timing stagger reset-sim bist-sim xtc_part-check-routed xtc_top-check-routed || status=1; \
	{ $(MAKE) test-description && $(MAKE) scan-shift-sim; } || status=1; \
	for name in xtc_part xtc_part-shift xtc_top xtc_top-shift; do \
	  $(PYTHON) -c 'import json, sys; verdict = json.load(open(sys.argv[2]))["verdict"]; print(sys.argv[1], verdict); \
	    sys.exit(verdict != "PASS")' $$name build/signoff/$$name/report.json || status=1; \
	done; \
	exit $$status

# The partition's sign-off runs beside the top's flow, and the top's level check reads both of its
# verdicts, so the top's runs come after them.
signoff-part:
	-$(SIGNOFF) run signoff/xtc_part.toml -j 4 --record --out build/signoff/xtc_part

signoff-part-shift:
	-$(SIGNOFF) run signoff/xtc_part-shift.toml -j 4 --record --out build/signoff/xtc_part-shift

signoff-top-flow:
	$(MAKE) -j1 xtc_top-eco XTC_PART_VIEWS=$(XTC_VIEWS)

signoff-top:
	-$(SIGNOFF) run signoff/xtc_top.toml -j 8 -D part_views=$(XTC_VIEWS) --record --out build/signoff/xtc_top

# At -j 4 the routing check's router holds every job slot, and DRC, LVS and the drop solves wait behind it
# (3.5 to 4 hours in run T18); the two top runs go one after the other, so each gets 8.
signoff-top-shift:
	-$(SIGNOFF) run signoff/xtc_top-shift.toml -j 8 -D part_views=$(XTC_VIEWS) --record --out build/signoff/xtc_top-shift

# Views for chip integration, from the final databases of both levels and the parasitics of their
# sign-off runs. Nothing is rebuilt here, because the top's flow would start over against the placed
# abstract by default: run signoff first. A missing input stops the target.
HANDOFF = build/handoff
HANDOFF_TOP_SIGNOFF = build/signoff/xtc_top
HANDOFF_PART_SIGNOFF = build/signoff/xtc_part
HANDOFF_SPEF = slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
HANDOFF_MODES = func bist shift capture
HANDOFF_OPENROAD = openroad -no_init -no_splash -threads 4 -exit
HANDOFF_MANIFEST = $(HANDOFF)/MANIFEST

# SDC of a level and mode as handed off, also written for the flat timing
# (level, mode, database, SPEF folder, partition views, output folder)
handoff_sdc = XTC_DESIGN=$(1) XTC_MODE=$(2) XTC_ODB=$(3) XTC_SPEF_DIR=$(4) XTC_PART_VIEWS=$(5) XTC_OUT=$(6) \
  $(HANDOFF_OPENROAD) flow/common/handoff_sdc.tcl

handoff_inputs = for file in $(1); do test -s $$file || { echo "handoff: $$file is missing"; exit 1; }; done
# a file is handed off only if the sign-off run read that very file
handoff_signed_off = $(PYTHON) -c 'import json, sys; sys.exit(json.load(open(sys.argv[1]))["inputs"].get(sys.argv[2]) != sys.argv[3])' \
  $(1)/report.json $(2) $$(sha256sum $(2) | cut -d' ' -f1) || { echo "handoff: $(1) did not read this $(2)"; exit 1; }

handoff:
	$(call handoff_inputs,$(XTC_TOP_ECO_RESULTS)/6_final.odb $(XTC_PART_ECO_RESULTS)/6_final.odb \
	  $(HANDOFF_TOP_SIGNOFF)/report.json $(HANDOFF_PART_SIGNOFF)/report.json)
	$(call handoff_signed_off,$(HANDOFF_TOP_SIGNOFF),$(XTC_TOP_ECO_RESULTS)/6_final.odb)
	$(call handoff_signed_off,$(HANDOFF_PART_SIGNOFF),$(XTC_PART_ECO_RESULTS)/6_final.odb)
	rm -rf $(HANDOFF)
	mkdir -p $(HANDOFF)/logs
	echo "generated by make handoff" > $(HANDOFF_MANIFEST)
	echo "top database: $(XTC_TOP_ECO_RESULTS)/6_final.odb, sha256 $$(sha256sum $(XTC_TOP_ECO_RESULTS)/6_final.odb | cut -d' ' -f1)" >> $(HANDOFF_MANIFEST)
	echo "partition database: $(XTC_PART_ECO_RESULTS)/6_final.odb, sha256 $$(sha256sum $(XTC_PART_ECO_RESULTS)/6_final.odb | cut -d' ' -f1)" >> $(HANDOFF_MANIFEST)

	$(call handoff_inputs,$(XTC_TOP_ECO_RESULTS)/6_final.gds)
	$(call handoff_signed_off,$(HANDOFF_TOP_SIGNOFF),$(XTC_TOP_ECO_RESULTS)/6_final.gds)
	cp $(XTC_TOP_ECO_RESULTS)/6_final.gds $(HANDOFF)/xtc_top.gds
	echo "xtc_top.gds: the top's layout with the four partitions and the capture SRAMs merged in by the flow's \
	final stage, copied from $(XTC_TOP_ECO_RESULTS)/6_final.gds" >> $(HANDOFF_MANIFEST)

	$(call handoff_inputs,$(addprefix $(XTC_VIEWS)/,xtc_part.lef xtc_part_slow.lib xtc_part_typ.lib xtc_part_fast.lib))
	for view in xtc_part.lef xtc_part_slow.lib xtc_part_typ.lib xtc_part_fast.lib; do \
	  $(call handoff_signed_off,$(HANDOFF_TOP_SIGNOFF),$(XTC_VIEWS)/$$view); \
	  cp $(XTC_VIEWS)/$$view $(HANDOFF)/; \
	done
	echo "xtc_part.lef, xtc_part_{slow,typ,fast}.lib: the partition's abstract and timing models, the views \
	that the top was routed and signed off against, written by flow/xtc_part/abstract.tcl from \
	$(XTC_PART_ECO_RESULTS)/6_final.odb and copied from $(XTC_VIEWS)" >> $(HANDOFF_MANIFEST)

	$(call handoff_inputs,$(addprefix $(HANDOFF_TOP_SIGNOFF)/parasitics/,$(addsuffix .spef,$(HANDOFF_SPEF))))
	for corner in slow typ fast; do \
	  XTC_ODB=$(XTC_TOP_ECO_RESULTS)/6_final.odb XTC_SPEF_DIR=$(HANDOFF_TOP_SIGNOFF)/parasitics XTC_PART_VIEWS=$(XTC_VIEWS) \
	    XTC_CORNER=$$corner XTC_OUT=$(HANDOFF) $(HANDOFF_OPENROAD) flow/xtc_top/handoff.tcl > $(HANDOFF)/logs/xtc_top_$$corner.log 2>&1 \
	    || { tail -n 5 $(HANDOFF)/logs/xtc_top_$$corner.log; exit 1; }; \
	done
	echo "xtc_top.lef: the top's abstract, every occupied layer covered over the L and the L given as its \
	OVERLAP outline, written by write_abstract_lef (flow/xtc_top/handoff.tcl) from \
	$(XTC_TOP_ECO_RESULTS)/6_final.odb" >> $(HANDOFF_MANIFEST)
	echo "xtc_top_{slow,typ,fast}.lib: the top's timing models in functional mode, written by \
	write_timing_model (flow/xtc_top/handoff.tcl) from $(XTC_TOP_ECO_RESULTS)/6_final.odb, one session a \
	corner with that corner's libraries and sign-off parasitics" >> $(HANDOFF_MANIFEST)

# The flow's 6_final.v leaves out the antenna diodes, which the layout and the parasitics hold
# (1,474 in the top of run T12), so the netlists are those that the sign-off runs wrote.
	$(call handoff_inputs,$(HANDOFF_TOP_SIGNOFF)/layout/final.v $(HANDOFF_PART_SIGNOFF)/layout/final.v)
	cp $(HANDOFF_TOP_SIGNOFF)/layout/final.v $(HANDOFF)/xtc_top.v
	cp $(HANDOFF_PART_SIGNOFF)/layout/final.v $(HANDOFF)/xtc_part.v
	echo "xtc_top.v, xtc_part.v: gate netlists with the antenna diodes, written by the sign-off runs from the two \
	databases and copied from $(HANDOFF_TOP_SIGNOFF)/layout/final.v and $(HANDOFF_PART_SIGNOFF)/layout/final.v" \
	  >> $(HANDOFF_MANIFEST)

	$(call handoff_inputs,$(addprefix $(HANDOFF_PART_SIGNOFF)/parasitics/,$(addsuffix .spef,$(HANDOFF_SPEF))))
	for spef in $(HANDOFF_SPEF); do \
	  cp $(HANDOFF_TOP_SIGNOFF)/parasitics/$$spef.spef $(HANDOFF)/xtc_top_$${spef%%_*}.spef; \
	  cp $(HANDOFF_PART_SIGNOFF)/parasitics/$$spef.spef $(HANDOFF)/xtc_part_$${spef%%_*}.spef; \
	done
	echo "xtc_top_{slow,typ,fast}.spef, xtc_part_{slow,typ,fast}.spef: parasitics at $(HANDOFF_SPEF), extracted by the \
	sign-off runs on the two databases and copied from $(HANDOFF_TOP_SIGNOFF)/parasitics and \
	$(HANDOFF_PART_SIGNOFF)/parasitics" >> $(HANDOFF_MANIFEST)

	$(call handoff_inputs,$(foreach mode,$(HANDOFF_MODES),constraints/xtc_top/$(mode).sdc constraints/xtc_part/$(mode).sdc))
	for mode in $(HANDOFF_MODES); do \
	  $(call handoff_sdc,xtc_top,$$mode,$(XTC_TOP_ECO_RESULTS)/6_final.odb,$(HANDOFF_TOP_SIGNOFF)/parasitics,$(XTC_VIEWS),$(HANDOFF)) \
	    > $(HANDOFF)/logs/xtc_top_$$mode.log 2>&1 || { tail -n 5 $(HANDOFF)/logs/xtc_top_$$mode.log; exit 1; }; \
	  $(call handoff_sdc,xtc_part,$$mode,$(XTC_PART_ECO_RESULTS)/6_final.odb,$(HANDOFF_PART_SIGNOFF)/parasitics,$(XTC_VIEWS),$(HANDOFF)) \
	    > $(HANDOFF)/logs/xtc_part_$$mode.log 2>&1 || { tail -n 5 $(HANDOFF)/logs/xtc_part_$$mode.log; exit 1; }; \
	done
	echo "xtc_top_<mode>.sdc, xtc_part_<mode>.sdc: self-contained constraints of the modes $(HANDOFF_MODES), \
	written by write_sdc (flow/common/handoff_sdc.tcl) after constraints/<level>/<mode>.sdc was read on \
	each level's database with its sign-off parasitics at all three corners" >> $(HANDOFF_MANIFEST)

	echo >> $(HANDOFF_MANIFEST)
	cd $(HANDOFF) && sha256sum $$(find . -maxdepth 1 -type f ! -name MANIFEST -printf '%f\n' | sort) >> MANIFEST
