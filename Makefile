SHELL := /bin/bash
PYTHON ?= python3
SIGNOFF ?= signoff

.PHONY: all cases model-test bench bench-part lock ci signoff clean

all: xtc_part-place xtc_top-place

-include flow/xtc_part.mk
-include flow/xtc_top.mk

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
	$(SIGNOFF) run signoff/xtc_top.toml --only lock,design,bench,mutants -j 8 --out build/signoff/xtc_top.ci
	$(SIGNOFF) run signoff/xtc_part.toml --only lock,design,bench -j 8 --out build/signoff/xtc_part.ci
	$(MAKE) xtc_part-place
	$(MAKE) xtc_part-check
	$(MAKE) xtc_part-early
	$(MAKE) xtc_part-abstract
	$(MAKE) xtc_top-place
	$(MAKE) xtc_top-early
	$(MAKE) xtc_top-check
