# Flow through placement: ORFS synthesis, then the project's own stages.
# Each stage runs again only when the content of its inputs has changed.

FLOW_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
export FLOW_DIR ?= build/flow
SIGNOFF_CONFIG ?= signoff/lokrum_dlc.toml

# Placement and repair give the same result again only at the same thread
# count, so every run uses the 8 threads that CI has.
export NUM_CORES := 8

# RTL in design.json's order, else the package first
RTL_FILES ?= $(or $(shell cd $(FLOW_ROOT) && python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' 2>/dev/null), \
    rtl/dlc_pkg.sv $(filter-out rtl/dlc_pkg.sv,$(patsubst $(FLOW_ROOT)/%,%,$(sort $(wildcard $(FLOW_ROOT)/rtl/*.sv)))))
RTL_PATHS := $(foreach file,$(RTL_FILES),$(abspath $(FLOW_ROOT)/$(file)))

STAGE := cd $(FLOW_ROOT) && flow/stage.sh
OPENROAD := openroad -exit -no_init -threads $(NUM_CORES)
VIEWS := $(FLOW_DIR)/views
KIT_SRAMS := $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
CONSTRAINTS := flow/flow.sdc constraints/g2.sdc constraints/functional.sdc constraints/environment.sdc
VIEW_FILES := $(foreach sram,sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8,\
    $(VIEWS)/$(sram).lef $(VIEWS)/$(sram).lib $(VIEWS)/$(sram)_fast.lib)
STAGE_SCRIPTS := flow/common.tcl flow/npc_padding.tcl flow/buffer_tree.tcl $(CONSTRAINTS) $(VIEW_FILES) NUM_CORES=$(NUM_CORES)

.PHONY: views synth floorplan scan pdn place check-placed check-floorplan test-check-floorplan flow-early ci-flow flow-ci synth-units report-placed feed-points \
    trial-cts picture floorplan-reference

views:
	@$(STAGE) views $(VIEWS)/sky130_sram_2kbyte_1rw1r_32x512_8.lef flow/macro_views.tcl \
	    $(KIT_SRAMS)/lef/sky130_sram_2kbyte_1rw1r_32x512_8.lef $(KIT_SRAMS)/lib/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib \
	    $(KIT_SRAMS)/lef/sky130_sram_1kbyte_1rw1r_32x256_8.lef $(KIT_SRAMS)/lib/sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C.lib \
	    -- tclsh flow/macro_views.tcl $(VIEWS)

# Synthesis runs on the slow corner, with the SRAM views as black boxes and
# the RTL's own parameter values
synth: views
	@$(STAGE) synth $(FLOW_DIR)/synth.v flow/synth.sh flow/config.mk flow/flow.sdc $(RTL_FILES) $(VIEW_FILES) \
	    -- flow/synth.sh "$(RTL_PATHS)"

floorplan: synth
	@$(STAGE) floorplan $(FLOW_DIR)/floorplan.odb $(STAGE_SCRIPTS) flow/pins.tcl integration/north_edge.v flow/floorplan.tcl flow/outline.tcl $(FLOW_DIR)/synth.v \
	    -- $(OPENROAD) flow/floorplan.tcl

scan: floorplan
	@$(STAGE) scan $(FLOW_DIR)/scan.odb $(STAGE_SCRIPTS) flow/scan.tcl $(FLOW_DIR)/floorplan.odb \
	    -- $(OPENROAD) flow/scan.tcl

pdn: scan
	@$(STAGE) pdn $(FLOW_DIR)/pdn.odb $(STAGE_SCRIPTS) flow/pdn.tcl $(FLOW_DIR)/scan.odb \
	    -- $(OPENROAD) flow/pdn.tcl

place: pdn
	@$(STAGE) place $(FLOW_DIR)/placed.odb $(STAGE_SCRIPTS) flow/pins.tcl integration/north_edge.v flow/place.tcl $(FLOW_DIR)/pdn.odb \
	    -- $(OPENROAD) flow/place.tcl

# Checks on the placed database, which CI runs at every landing
check-placed: place
	cd $(FLOW_ROOT) && $(OPENROAD) flow/check_placed.tcl

# The floorplan check reads the stitched database, which has the chains
check-floorplan: stitch
	cd $(FLOW_ROOT) && FLOORPLAN_DB=$(FLOW_DIR)/stitched.odb $(OPENROAD) scripts/check_floorplan.tcl

# The checker must fail on each of a few deliberate faults
test-check-floorplan: stitch
	cd $(FLOW_ROOT) && tests/cases/check_floorplan/run.sh $(FLOW_DIR)/stitched.odb $(FLOW_DIR)/placed.odb

# The released die, core and pins that check-floorplan compares with, from
# the placed database; run only when the outline is changed on purpose
floorplan-reference: place
	cd $(FLOW_ROOT) && FLOORPLAN_DB=$(FLOW_DIR)/placed.odb FLOORPLAN_REFERENCE=scripts/floorplan_reference.txt \
	    $(OPENROAD) scripts/write_floorplan_reference.tcl

report-placed: place
	cd $(FLOW_ROOT) && $(OPENROAD) flow/report_placed.tcl > $(FLOW_DIR)/placed_timing.txt && cat $(FLOW_DIR)/placed_timing.txt

# signoff's [power] sources for the IR check, from the grid as built
feed-points: pdn
	cd $(FLOW_ROOT) && $(OPENROAD) flow/feed_points.tcl | grep '^sources'

# Trial clock trees on a copy of the placed database, reported in g2 and g1
trial-cts: place
	mkdir -p $(FLOW_DIR)/trial_cts
	cd $(FLOW_ROOT) && $(OPENROAD) flow/trial_cts.tcl > $(FLOW_DIR)/trial_cts/build.log 2>&1
	cd $(FLOW_ROOT) && for mode in g2 g1; do \
	    TRIAL_MODE=$$mode $(OPENROAD) flow/trial_cts.tcl > $(FLOW_DIR)/trial_cts/$$mode.txt 2>&1 || exit 1; \
	done

# Picture of the placed layout for the README
picture: place
	cd $(FLOW_ROOT) && printf 'read_db %s\nwrite_def %s\n' $(FLOW_DIR)/placed.odb $(FLOW_DIR)/placed.def | openroad -no_init > $(FLOW_DIR)/picture.log
	cd $(FLOW_ROOT) && klayout -zz -r flow/picture.py

synth-units: synth
	cd $(FLOW_ROOT) && tclsh flow/unit_cells.tcl $(FLOW_DIR)/synth_stat.txt

flow-early: place
	cd $(FLOW_ROOT) && signoff run $(SIGNOFF_CONFIG) -j $(NUM_CORES) --early $(FLOW_DIR)/placed.odb --out build/signoff-early

ci-flow: check-placed report-placed flow-early check-floorplan test-check-floorplan

flow-ci: ci-flow
