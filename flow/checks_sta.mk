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

# The top's constraints are written as make handoff writes them, from the database and parasitics
# of the netlist that is timed, and the flat timing reads those files.
FLAT_TOP_ODB ?= $(XTC_TOP_ECO_RESULTS)/6_final.odb
FLAT_PART_VIEWS ?= $(XTC_VIEWS)
FLAT_SDC_DIR = $(FLAT_DIR)/sdc

FLAT_CASE = tests/cases/flat_sdc
FLAT_CASE_DIR = $(STA_CHECKS_BUILD)/flat_case

.PHONY: flat-timing flat-timing-case stagger

# The corners of a mode run side by side, one thread each, since OpenSTA with -threads 2
# keeps three threads busy. Every mode runs even after one fails.
flat-timing:
	@mkdir -p $(FLAT_SDC_DIR)
	@status=0; \
	if $(MAKE) --no-print-directory flat-timing-case > $(FLAT_DIR)/case.log 2>&1; then \
	  tail -n 1 $(FLAT_DIR)/case.log; \
	else \
	  cat $(FLAT_DIR)/case.log; status=1; \
	fi; \
	for mode in $(FLAT_MODES); do \
	  rm -f $(FLAT_SDC_DIR)/xtc_top_$$mode.sdc; \
	  if ! $(call handoff_sdc,xtc_top,$$mode,$(FLAT_TOP_ODB),$(FLAT_TOP_OUT)/parasitics,$(FLAT_PART_VIEWS),$(FLAT_SDC_DIR)) \
	      > $(FLAT_SDC_DIR)/xtc_top_$$mode.log 2>&1; then \
	    tail -n 5 $(FLAT_SDC_DIR)/xtc_top_$$mode.log; echo "flat timing $$mode: FAIL, no constraints written"; \
	    status=1; continue; \
	  fi; \
	  jobs=""; \
	  for corner in $(FLAT_CORNERS); do \
	    $(FLAT_SPEF); \
	    $(FLAT_INPUTS) XTC_MODE=$$mode XTC_CORNER=$$corner XTC_CLOCKS=$(FLAT_CLOCKS) XTC_OUT=$(FLAT_DIR) \
	      XTC_SDC=$(FLAT_SDC_DIR)/xtc_top_$$mode.sdc \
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

# The case's block is a Liberty macro in one session and a hierarchy in the next. The exceptions
# on its pin must hold in both views with -through, and the checks must refuse them with -to.
flat-timing-case:
	@rm -rf $(FLAT_CASE_DIR)
	@mkdir -p $(FLAT_CASE_DIR)
	@XTC_CASE=$(FLAT_CASE) XTC_OUT=$(FLAT_CASE_DIR) $(STA_CMD) $(FLAT_CASE)/model.tcl > $(FLAT_CASE_DIR)/model.log 2>&1 \
	  || { tail -n 5 $(FLAT_CASE_DIR)/model.log; echo "flat timing case: FAIL, no block model"; exit 1; }
	@for form in to through unmatched; do \
	  for view in macro flat; do \
	    XTC_CASE=$(FLAT_CASE) XTC_OUT=$(FLAT_CASE_DIR) XTC_FORM=$$form \
	      $(STA_CMD) $(FLAT_CASE)/$$view.tcl > $(FLAT_CASE_DIR)/$${form}_$$view.log 2>&1; \
	  done; \
	  echo "$$form: $$(grep -h '^macro view:' $(FLAT_CASE_DIR)/$${form}_macro.log), $$(grep -h '^flat check:' $(FLAT_CASE_DIR)/$${form}_flat.log)"; \
	done > $(FLAT_CASE_DIR)/verdicts.txt
	@for form in to through unmatched; do \
	  echo "$$form:"; grep -h '^required\|^refused\|^FAIL\|^macro view\|^flat check' \
	    $(FLAT_CASE_DIR)/$${form}_macro.log $(FLAT_CASE_DIR)/$${form}_flat.log; \
	done
	@diff $(FLAT_CASE)/expected.txt $(FLAT_CASE_DIR)/verdicts.txt && echo "flat timing case: PASS" \
	  || { echo "flat timing case: FAIL"; exit 1; }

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
