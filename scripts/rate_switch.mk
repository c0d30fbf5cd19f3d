# Netlist rate-switch simulation: clk_link phases across G1 to G2 to G1 at ss, tt and ff
# SPEF_ss, SPEF_tt and SPEF_ff name extracted parasitics. Without them the
# delays rest on parasitics estimated from placement.

FLOW_DIR ?= build/flow
RATE_SWITCH_ODB ?= $(FLOW_DIR)/final/6_final.odb
# The full netlist spends about an hour per corner in Icarus's SDF annotation,
# which looks up every name in the flat top scope. The fan-in cone of the mux
# output runs in about a minute, and gave the full netlist's figures to the
# picosecond at ss, tt and ff (runs/rate_switch_scope.txt), so it is the
# default. RATE_SWITCH_SCOPE=full,cone runs both.
RATE_SWITCH_SCOPE ?= cone
RATE_SWITCH_CORNERS ?= ss,tt,ff
RATE_SWITCH_OUT ?= build/rate-switch/run

.PHONY: rate-switch test-rate-switch

rate-switch:
	SPEF_ss="$(SPEF_ss)" SPEF_tt="$(SPEF_tt)" SPEF_ff="$(SPEF_ff)" \
	    python3 scripts/rate_switch/run.py --odb $(RATE_SWITCH_ODB) --views $(FLOW_DIR)/views \
	    --out $(RATE_SWITCH_OUT) --corners $(RATE_SWITCH_CORNERS) --scope $(RATE_SWITCH_SCOPE)

# The check must fail on a netlist with a transparent link enable register,
# and stop on an arc of the clock's path without delay
test-rate-switch:
	RATE_SWITCH_ODB=$(RATE_SWITCH_ODB) RATE_SWITCH_VIEWS=$(FLOW_DIR)/views tests/cases/rate_switch/run.sh
