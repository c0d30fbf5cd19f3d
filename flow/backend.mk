# Back end after placement: scan chains, clock trees, routing and GDS.
# Included by the top Makefile after flow/flow.mk, whose variables it uses.
# Each stage runs again only when the content of its inputs has changed.

FINAL_DIR := $(FLOW_DIR)/final
PLATFORM_DIR := $(FLOW_HOME)/platforms/sky130hd

.PHONY: stitch trees cts grt drt eco finish gds routed-picture sink-map

stitch: place
	@$(STAGE) stitch $(FLOW_DIR)/stitched.odb $(STAGE_SCRIPTS) flow/scan_stitch.tcl $(FLOW_DIR)/placed.odb \
	    -- $(OPENROAD) flow/scan_stitch.tcl

# The clock distribution of the specification's section Clock trees, built
# from the placed sinks; make clock-report CLOCK_DB=build/flow/trees.odb
# reports it on placed wires
trees: stitch
	@$(STAGE) trees $(FLOW_DIR)/trees.odb $(STAGE_SCRIPTS) flow/trees.tcl flow/clock_tree.tcl flow/clock_latency.tcl \
	    $(FLOW_DIR)/stitched.odb \
	    -- $(OPENROAD) flow/trees.tcl

# Repair in function against the trees, then hold in shift in a session of
# its own
cts: trees
	@$(STAGE) cts $(FLOW_DIR)/cts.odb $(STAGE_SCRIPTS) flow/cts.tcl flow/report_timing.tcl flow/shift_hold.tcl \
	    constraints/shift.sdc $(FLOW_DIR)/trees.odb \
	    -- sh -c '$(OPENROAD) flow/cts.tcl && $(OPENROAD) flow/shift_hold.tcl'

# Clock sinks of the placed database by domain: counts, spread, distance
# from the pin and density
sink-map: place
	cd $(FLOW_ROOT) && $(OPENROAD) flow/sink_map.tcl | sed -n '/^Die/,$$p'

grt: cts
	@$(STAGE) grt $(FLOW_DIR)/grt.odb $(STAGE_SCRIPTS) flow/global_route.tcl flow/read_nets.tcl flow/report_timing.tcl $(FLOW_DIR)/cts.odb \
	    -- $(OPENROAD) flow/global_route.tcl

drt: grt
	@$(STAGE) drt $(FLOW_DIR)/routed.odb $(STAGE_SCRIPTS) flow/detail_route.tcl flow/antenna_pins.tcl $(FLOW_DIR)/grt.odb \
	    -- $(OPENROAD) flow/detail_route.tcl

# Read nets at the macros' top edges routed straight, then delay cells at
# the hold endpoints that routing left, from slack on extracted wires with
# one corner loaded at a time
eco: drt
	@$(STAGE) eco $(FLOW_DIR)/eco.odb $(STAGE_SCRIPTS) flow/eco.sh flow/eco_dout.tcl flow/read_nets.tcl flow/eco_extract.tcl flow/eco_slack.tcl flow/eco.tcl flow/antenna_pins.tcl flow/padding_neighbours.tcl \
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
