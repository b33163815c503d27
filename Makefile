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
