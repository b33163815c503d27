STA_CHECKS_BUILD ?= build/h3
STA_THREADS ?= 2
STA_CMD = sta -no_init -no_splash -threads $(STA_THREADS) -exit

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

# every mode and corner runs, and any that fails fails the target
flat-timing:
	@mkdir -p $(FLAT_DIR)
	@status=0; \
	for mode in $(FLAT_MODES); do \
	  for corner in $(FLAT_CORNERS); do \
	    $(FLAT_INPUTS) XTC_MODE=$$mode XTC_CORNER=$$corner XTC_CLOCKS=$(FLAT_CLOCKS) XTC_OUT=$(FLAT_DIR) \
	      $(STA_CMD) scripts/flat_timing.tcl > $(FLAT_DIR)/$${mode}_$$corner.log 2>&1 || status=1; \
	    grep -h '^setup \|^hold \|^FAIL\|^flat timing .*: ' $(FLAT_DIR)/$${mode}_$$corner.log || tail -n 5 $(FLAT_DIR)/$${mode}_$$corner.log; \
	  done; \
	done; \
	exit $$status

stagger:
	@mkdir -p $(STAGGER_DIR)
	@status=0; \
	for corner in $(FLAT_CORNERS); do \
	  $(FLAT_INPUTS) XTC_CORNER=$$corner XTC_ARRIVALS=$(STAGGER_DIR)/$$corner.arrivals \
	    $(STA_CMD) scripts/stagger.tcl > $(STAGGER_DIR)/$$corner.log 2>&1 \
	    || { tail -n 5 $(STAGGER_DIR)/$$corner.log; status=1; continue; }; \
	  echo "stagger, $$corner corner"; \
	  python3 scripts/stagger.py $(STAGGER_DIR)/$$corner.arrivals > $(STAGGER_DIR)/$$corner.txt || status=1; \
	  cat $(STAGGER_DIR)/$$corner.txt; \
	done; \
	exit $$status
