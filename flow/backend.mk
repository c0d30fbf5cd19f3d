# Back end after placement: scan chains, clock trees, routing and GDS.
# Included by the top Makefile after flow/flow.mk, whose variables it uses.
# Each stage runs again only when the content of its inputs has changed.

FINAL_DIR := $(FLOW_DIR)/final
PLATFORM_DIR := $(FLOW_HOME)/platforms/sky130hd

.PHONY: stitch cts grt drt eco finish gds routed-picture tree-trial sink-map

stitch: place
	@$(STAGE) stitch $(FLOW_DIR)/stitched.odb $(STAGE_SCRIPTS) flow/scan_stitch.tcl $(FLOW_DIR)/placed.odb \
	    -- $(OPENROAD) flow/scan_stitch.tcl

# The trees and their repair in function, then hold in shift in a session
# of its own
cts: stitch
	@$(STAGE) cts $(FLOW_DIR)/cts.odb $(STAGE_SCRIPTS) flow/cts.tcl flow/clock_tree.tcl flow/report_timing.tcl flow/shift_hold.tcl \
	    constraints/shift.sdc $(FLOW_DIR)/stitched.odb \
	    -- sh -c '$(OPENROAD) flow/cts.tcl && $(OPENROAD) flow/shift_hold.tcl'

# The designed clock distribution of the specification's section on clock
# trees, built on a copy of the stitched database and reported in g2 and g1
# with wires estimated from placement
TREE_TRIAL_DIR := $(FLOW_DIR)/tree_trial
tree-trial: stitch
	mkdir -p $(TREE_TRIAL_DIR)
	cd $(FLOW_ROOT) && $(OPENROAD) flow/tree_trial.tcl > $(TREE_TRIAL_DIR)/build.log 2>&1 || (tail -n 5 $(TREE_TRIAL_DIR)/build.log; exit 1)
	grep '^Clock tree' $(TREE_TRIAL_DIR)/build.log
	cd $(FLOW_ROOT) && status=0; for mode in g2 g1; do \
	    env CLOCK_MODE=$$mode CLOCK_DB=$(TREE_TRIAL_DIR)/tree.odb SPEF= CLOCK_LIMITS= \
	        $(OPENROAD) scripts/clock_report.tcl > $(TREE_TRIAL_DIR)/clock_$$mode.txt 2>&1 || status=1; \
	    sed -n '/^Clock trees/,$$p' $(TREE_TRIAL_DIR)/clock_$$mode.txt; \
	done; exit $$status

# Clock sinks of the placed database by domain: counts, spread, distance
# from the pin and density
sink-map: place
	cd $(FLOW_ROOT) && $(OPENROAD) flow/sink_map.tcl | sed -n '/^Die/,$$p'

grt: cts
	@$(STAGE) grt $(FLOW_DIR)/grt.odb $(STAGE_SCRIPTS) flow/global_route.tcl flow/report_timing.tcl $(FLOW_DIR)/cts.odb \
	    -- $(OPENROAD) flow/global_route.tcl

drt: grt
	@$(STAGE) drt $(FLOW_DIR)/routed.odb $(STAGE_SCRIPTS) flow/detail_route.tcl $(FLOW_DIR)/grt.odb \
	    -- $(OPENROAD) flow/detail_route.tcl

# Read nets at the macros' top edges routed straight, then delay cells at
# the hold endpoints that routing left, from slack on extracted wires with
# one corner loaded at a time
eco: drt
	@$(STAGE) eco $(FLOW_DIR)/eco.odb $(STAGE_SCRIPTS) flow/eco.sh flow/eco_dout.tcl flow/eco_extract.tcl flow/eco_slack.tcl flow/eco.tcl \
	    constraints/g1.sdc constraints/shift.sdc $(FLOW_DIR)/routed.odb \
	    -- env NUM_CORES=$(NUM_CORES) flow/eco.sh

finish: eco
	@$(STAGE) finish $(FINAL_DIR)/6_final.odb $(STAGE_SCRIPTS) flow/finish.tcl $(FLOW_DIR)/eco.odb \
	    -- $(OPENROAD) flow/finish.tcl

# The cells' GDS comes from the PDK, the technology from a run-time copy of the platform's
GDS_LEFS := $(PLATFORM_DIR)/lef/sky130_fd_sc_hd.tlef $(PLATFORM_DIR)/lef/sky130_fd_sc_hd_merged.lef \
    $(VIEWS)/sky130_sram_2kbyte_1rw1r_32x512_8.lef $(VIEWS)/sky130_sram_1kbyte_1rw1r_32x256_8.lef
GDS_CELLS := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/gds/sky130_fd_sc_hd.gds \
    $(KIT_SRAMS)/gds/sky130_sram_2kbyte_1rw1r_32x512_8.gds $(KIT_SRAMS)/gds/sky130_sram_1kbyte_1rw1r_32x256_8.gds

gds: finish
	@$(STAGE) gds $(FINAL_DIR)/6_final.gds flow/stream_gds.py $(PLATFORM_DIR)/sky130hd.lyt $(FINAL_DIR)/6_final.def $(GDS_LEFS) \
	    -- klayout -zz -r flow/stream_gds.py -rd def_file=$(FINAL_DIR)/6_final.def -rd gds_file=$(FINAL_DIR)/6_final.gds \
	       -rd tech_template=$(PLATFORM_DIR)/sky130hd.lyt -rd lef_files="$(GDS_LEFS)" -rd cell_gds="$(GDS_CELLS)"

# Picture of the routed layout for the README
routed-picture: finish
	cd $(FLOW_ROOT) && klayout -zz -r flow/routed_picture.py
