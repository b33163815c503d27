PYTHON ?= python3
SIM_BUILD ?= build/netlist_sim
SIM_THREADS ?= 4
SIM_PART_NETLIST ?= build/xtc_part/results/ihp-sg13g2/xtc_part/eco/6_final.v
SIM_TOP_NETLIST ?= build/xtc_top/results/ihp-sg13g2/xtc_top/eco/6_final.v
SIM_PART_LOGS ?= build/xtc_part/logs/ihp-sg13g2/xtc_part/base
SIM_TOP_LOGS ?= build/xtc_top/logs/ihp-sg13g2/xtc_top/base
SIM_DESCRIPTION ?= doc/test/xtc_test_description.json
SIM_ARGS = --top-netlist $(SIM_TOP_NETLIST) --part-netlist $(SIM_PART_NETLIST) --build $(SIM_BUILD) --threads $(SIM_THREADS)

.PHONY: scan-shift-sim reset-sim bist-sim test-description

scan-shift-sim:
	$(PYTHON) scripts/netlist_sim.py scan $(SIM_ARGS) --description $(SIM_DESCRIPTION)

reset-sim:
	$(PYTHON) scripts/netlist_sim.py reset $(SIM_ARGS)

bist-sim:
	$(PYTHON) scripts/netlist_sim.py bist $(SIM_ARGS) --description $(SIM_DESCRIPTION)

# the BIST run time is the one that bist-sim measured on the same netlists
test-description:
	$(PYTHON) scripts/test_description.py --top-netlist $(SIM_TOP_NETLIST) --part-netlist $(SIM_PART_NETLIST) \
	  --top-logs $(SIM_TOP_LOGS) --part-logs $(SIM_PART_LOGS) --bist-result $(SIM_BUILD)/bist_result.json \
	  --output $(SIM_DESCRIPTION)
