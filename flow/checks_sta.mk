STA_CHECKS_BUILD ?= build/h3
STA_CMD = sta -no_init -no_splash -threads 1 -exit

FLAT_TOP_RESULTS = build/xtc_top/results/ihp-sg13g2/xtc_top/base
FLAT_PART_RESULTS = build/xtc_part/results/ihp-sg13g2/xtc_part/base
FLAT_TOP_NETLIST ?= $(FLAT_TOP_RESULTS)/6_final.v
FLAT_TOP_SPEF ?= $(FLAT_TOP_RESULTS)/6_final.spef
FLAT_PART_NETLIST ?= $(FLAT_PART_RESULTS)/6_final.v
FLAT_PART_SPEF ?= $(FLAT_PART_RESULTS)/6_final.spef
FLAT_INPUTS = XTC_TOP_NETLIST=$(FLAT_TOP_NETLIST) XTC_TOP_SPEF=$(FLAT_TOP_SPEF) \
  XTC_PART_NETLIST=$(FLAT_PART_NETLIST) XTC_PART_SPEF=$(FLAT_PART_SPEF)

FLAT_MODES ?= func bist shift capture
FLAT_CORNERS ?= slow fast
FLAT_CLOCKS ?= propagated
FLAT_DIR = $(STA_CHECKS_BUILD)/flat
STAGGER_DIR = $(STA_CHECKS_BUILD)/stagger

.PHONY: flat-timing stagger

# The corners of a mode run side by side, one thread each, since OpenSTA with -threads 2
# keeps three threads busy. Every mode runs even after one fails.
flat-timing:
	@mkdir -p $(FLAT_DIR)
	@status=0; \
	for mode in $(FLAT_MODES); do \
	  jobs=""; \
	  for corner in $(FLAT_CORNERS); do \
	    $(FLAT_INPUTS) XTC_MODE=$$mode XTC_CORNER=$$corner XTC_CLOCKS=$(FLAT_CLOCKS) XTC_OUT=$(FLAT_DIR) \
	      $(STA_CMD) scripts/flat_timing.tcl > $(FLAT_DIR)/$${mode}_$$corner.log 2>&1 & \
	    jobs="$$jobs $$!"; \
	  done; \
	  for job in $$jobs; do wait $$job || status=1; done; \
	  for corner in $(FLAT_CORNERS); do \
	    grep -h '^setup \|^hold \|^FAIL\|^flat timing .*: ' $(FLAT_DIR)/$${mode}_$$corner.log \
	      || tail -n 5 $(FLAT_DIR)/$${mode}_$$corner.log; \
	  done; \
	done; \
	exit $$status

stagger:
	@mkdir -p $(STAGGER_DIR)
	@status=0; \
	jobs=""; \
	for corner in $(FLAT_CORNERS); do \
	  rm -f $(STAGGER_DIR)/$$corner.arrivals; \
	  $(FLAT_INPUTS) XTC_CORNER=$$corner XTC_ARRIVALS=$(STAGGER_DIR)/$$corner.arrivals \
	    $(STA_CMD) scripts/stagger.tcl > $(STAGGER_DIR)/$$corner.log 2>&1 & \
	  jobs="$$jobs $$!"; \
	done; \
	for job in $$jobs; do wait $$job || status=1; done; \
	for corner in $(FLAT_CORNERS); do \
	  echo "stagger, $$corner corner"; \
	  if ! grep -q 'scan flops written to' $(STAGGER_DIR)/$$corner.log; then \
	    tail -n 5 $(STAGGER_DIR)/$$corner.log; status=1; continue; \
	  fi; \
	  python3 scripts/stagger.py $(STAGGER_DIR)/$$corner.arrivals > $(STAGGER_DIR)/$$corner.txt || status=1; \
	  cat $(STAGGER_DIR)/$$corner.txt; \
	done; \
	exit $$status
