STA_CHECKS_BUILD ?= build/checks
STA_CMD = sta -no_init -no_splash -threads 1 -exit

# Each level's netlist and extracted parasitics as its sign-off run wrote them, one SPEF a corner
FLAT_TOP_OUT ?= build/signoff/xtc_top
FLAT_PART_OUT ?= build/signoff/xtc_part
FLAT_TOP_NETLIST ?= $(FLAT_TOP_OUT)/layout/final.v
FLAT_PART_NETLIST ?= $(FLAT_PART_OUT)/layout/final.v
FLAT_INPUTS = XTC_TOP_NETLIST=$(FLAT_TOP_NETLIST) XTC_PART_NETLIST=$(FLAT_PART_NETLIST) \
  XTC_TOP_SPEF=$(FLAT_TOP_OUT)/parasitics/$$spef.spef XTC_PART_SPEF=$(FLAT_PART_OUT)/parasitics/$$spef.spef
FLAT_SPEF = case $$corner in slow) spef=slow_1p08V_125C;; fast) spef=fast_1p32V_m40C;; *) spef=none;; esac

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
	    $(FLAT_SPEF); \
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
	  $(FLAT_SPEF); \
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
