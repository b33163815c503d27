SHELL := /bin/bash
PYTHON ?= python3
SIGNOFF ?= signoff

.PHONY: all cases model-test bench bench-part lock ci signoff handoff clean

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
	$(SIGNOFF) run signoff/xtc_top.toml --only lock,design,bench,coverage,mutants -j 8 --out build/signoff/xtc_top.ci
	$(SIGNOFF) run signoff/xtc_part.toml --only lock,design,bench -j 8 --out build/signoff/xtc_part.ci
	$(MAKE) xtc_part-place
	$(MAKE) xtc_part-check
	$(MAKE) xtc_part-early
	$(MAKE) xtc_part-abstract
	$(MAKE) xtc_top-place
	$(MAKE) xtc_top-early
	$(MAKE) xtc_top-check

# every level to GDS from a clean checkout, ECOs included, then the sign-off command and the project's
# own checks; the top is routed against the routed partition's views
XTC_VIEWS = build/xtc_part/views
signoff: xtc_part-eco xtc_part-views
	$(MAKE) xtc_top-eco XTC_PART_VIEWS=$(XTC_VIEWS)
	-$(SIGNOFF) run signoff/xtc_part.toml -j 8 --out build/signoff/xtc_part
	-$(SIGNOFF) run signoff/xtc_part-shift.toml -j 8 --out build/signoff/xtc_part-shift
	-$(SIGNOFF) run signoff/xtc_top.toml -j 8 -D part_views=$(XTC_VIEWS) --out build/signoff/xtc_top
	-$(SIGNOFF) run signoff/xtc_top-shift.toml -j 8 -D part_views=$(XTC_VIEWS) --out build/signoff/xtc_top-shift
	$(MAKE) -k flat-timing stagger scan-shift-sim reset-sim bist-sim
	for name in xtc_part xtc_part-shift xtc_top xtc_top-shift; do \
	  $(PYTHON) -c 'import json, sys; print(sys.argv[1], json.load(open(sys.argv[2]))["verdict"])' \
	    $$name build/signoff/$$name/report.json; \
	done

# views for chip integration
XTC_TOP_FINAL = build/xtc_top/results/ihp-sg13g2/xtc_top/eco
XTC_PART_FINAL = build/xtc_part/results/ihp-sg13g2/xtc_part/eco
handoff: xtc_top-eco
	mkdir -p build/handoff
	cp $(XTC_TOP_FINAL)/6_final.gds build/handoff/xtc_top.gds
	cp $(XTC_TOP_FINAL)/6_final.v build/handoff/xtc_top.v
	cp $(XTC_TOP_FINAL)/6_final.spef build/handoff/xtc_top.spef
	cp $(XTC_PART_FINAL)/6_final.v build/handoff/xtc_part.v
	cp $(XTC_PART_FINAL)/6_final.spef build/handoff/xtc_part.spef
	cp $(XTC_VIEWS)/xtc_part.lef $(XTC_VIEWS)/xtc_part_*.lib build/handoff/
	cp constraints/xtc_top/*.sdc build/handoff/
	for corner in slow typ fast; do \
	  XTC_ODB=$(XTC_TOP_FINAL)/6_final.odb XTC_SPEF=$(XTC_TOP_FINAL)/6_final.spef XTC_PART_VIEWS=$(XTC_VIEWS) \
	    XTC_CORNER=$$corner XTC_OUT=build/handoff openroad -no_init -no_splash -threads 4 -exit flow/xtc_top/handoff.tcl || exit 1; \
	done
