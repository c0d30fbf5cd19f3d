# Gate-level checks on a netlist: scan shift through every chain, and a
# four-state reset in Icarus. Both default to the final netlist.
FLOW_DIR ?= build/flow
NETLIST ?= $(FLOW_DIR)/final/6_final.v
SIM_DIR := build/sims

.PHONY: scan-sim reset-sim test-scan-sim test-reset-sim

scan-sim:
	python3 scripts/scan_sim/scan_sim.py --netlist $(NETLIST) --work $(SIM_DIR)/scan

reset-sim:
	python3 scripts/reset_sim/reset_sim.py --netlist $(NETLIST) --work $(SIM_DIR)/reset

# Each check must fail on its broken netlist copies
test-scan-sim:
	tests/cases/scan_sim/run.sh $(NETLIST)

test-reset-sim:
	tests/cases/reset_sim/run.sh $(NETLIST)
