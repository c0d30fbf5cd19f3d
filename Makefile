# lokrum_dlc build and check targets
SIGNOFF_CONFIG := signoff/lokrum_dlc.toml
THREADS ?= 8
export TMPDIR := /tmp

.PHONY: ci check-function lint model signoff clean-signoff

# What CI runs on every landing: the function checks on 6 threads beside
# the flow to scan stitching on its fixed 8, with the function log printed
# after both have ended; it fails if either fails
ci:
	mkdir -p build
	$(MAKE) check-function THREADS=6 > build/ci-function.log 2>&1 & pid=$$!; \
	$(MAKE) flow-ci; flow=$$?; \
	wait $$pid; function=$$?; \
	cat build/ci-function.log; \
	echo "ci: function checks exit $$function, flow exit $$flow"; \
	test $$function -eq 0 && test $$flow -eq 0

# Lock, design rules, bench, coverage and mutants
check-function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j $(THREADS) --out build/signoff-function

# Quick lint of the whole RTL
# Kit cells and macros are read for their ports only, so a waiver written
# here turns off warnings inside the kit. The cell stubs set a timescale,
# which the RTL then takes as its default. Open pins (the SRAMs' unused read
# port, the second RX lane's response side), the slots' ascending sample
# order and the reset read by one assertion in dlc_tx_lane are intended.
LINT_DIR ?= build/lint
lint:
	mkdir -p $(LINT_DIR)
	printf '`verilator_config\nlint_off -file "$(PDK_ROOT)/*"\n' > $(LINT_DIR)/kit.vlt
	verilator --lint-only -Wall -Wno-DECLFILENAME -Wno-UNUSEDSIGNAL -Wno-UNUSEDPARAM \
	  -Wno-PINCONNECTEMPTY -Wno-ASCRANGE -Wno-SYNCASYNCNET \
	  -DFUNCTIONAL -DUNIT_DELAY= --timescale 1ns/1ps --top-module lokrum_dlc \
	  $(LINT_DIR)/kit.vlt \
	  $$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))') \
	  $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog/sky130_fd_sc_hd__blackbox.v \
	  -y $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/verilog

# Protocol models, outside CI
model:
	command -v rumur >/dev/null || (apt-get update -qq && apt-get install -y -qq rumur)
	$(MAKE) -C model

-include flow/flow.mk
-include flow/backend.mk
-include flow/handoff.mk
-include scripts/sims.mk
-include scripts/rate_switch.mk
-include scripts/rx_throughput.mk
-include scripts/views_readback.mk

# Everything from a clean checkout: the flow to GDS, every sign-off group in
# every mode, the hand-off views and the project's own checks. Each part
# runs even when an earlier one fails, and the target fails if any did.
# The rate-switch simulation takes its delays from the hand-off SPEF.
# A release runs it with SIGNOFF_ARGS=--release, the release bars.
OWN_CHECKS := handoff views-readback clock-report clock-corners outline-report scan-sim reset-sim
SIGNOFF_ARGS ?=
signoff: gds
	status=0; \
	signoff run $(SIGNOFF_CONFIG) $(SIGNOFF_ARGS) -j $(THREADS) --out build/signoff/lokrum_dlc || status=1; \
	for check in $(OWN_CHECKS); do $(MAKE) $$check || status=1; done; \
	$(MAKE) rate-switch $(foreach corner,ss tt ff,SPEF_$(corner)=$(HANDOFF_DIR)/lokrum_dlc_$(corner_$(corner)).spef) || status=1; \
	exit $$status
