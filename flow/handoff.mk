# Clock and outline reports, and the views handed to the top level.
# Included by the top Makefile after flow/flow.mk and flow/backend.mk, whose
# variables it uses. Each view is written again only when the content of its
# inputs has changed.

HANDOFF_DIR := $(FLOW_DIR)/handoff
REPORT_DIR := $(FLOW_DIR)/reports
FINAL_DB := $(FINAL_DIR)/6_final.odb
HANDOFF_THREADS := 4
HANDOFF_OPENROAD := openroad -exit -no_init -threads $(HANDOFF_THREADS)

# Corners of the views. Parasitics use the kit's OpenRCX fits to Calibre at
# maximum, nominal and minimum RC, as sign-off does, since the platform's own
# rcx_patterns.rules holds a single set.
HANDOFF_CORNERS := ss tt ff
HANDOFF_MODES := g2 g1 shift
corner_ss := ss_100C_1v60
corner_tt := tt_025C_1v80
corner_ff := ff_n40C_1v95
rc_ss := max
rc_tt := nom
rc_ff := min
RCX_RULES := $(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A
CELL_LIBERTY := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__
SRAM_LIBERTY := $(VIEWS)/sky130_sram_2kbyte_1rw1r_32x512_8.lib $(VIEWS)/sky130_sram_1kbyte_1rw1r_32x256_8.lib
mode_sdc_g2 := constraints/g2.sdc constraints/test_ports.sdc constraints/functional.sdc constraints/environment.sdc /opt/signoff/sdc.tcl
mode_sdc_g1 := constraints/g1.sdc constraints/test_ports.sdc constraints/functional.sdc constraints/environment.sdc /opt/signoff/sdc.tcl
mode_sdc_shift := constraints/shift.sdc constraints/environment.sdc /opt/signoff/sdc.tcl
SLOW_SPEF := $(HANDOFF_DIR)/lokrum_dlc_$(corner_ss).spef

.PHONY: handoff handoff-gds handoff-lef handoff-netlist handoff-spef handoff-lib handoff-sdc \
    $(HANDOFF_CORNERS:%=handoff-spef-%) $(HANDOFF_MODES:%=handoff-sdc-%) \
    clock-report clock-corners outline-report test-clock-report test-outline-report

handoff: handoff-gds handoff-lef handoff-netlist handoff-spef handoff-lib handoff-sdc

handoff-gds: gds
	@mkdir -p $(HANDOFF_DIR)
	@$(STAGE) handoff_gds $(HANDOFF_DIR)/lokrum_dlc.gds $(FINAL_DIR)/6_final.gds \
	    -- cp $(FINAL_DIR)/6_final.gds $(HANDOFF_DIR)/lokrum_dlc.gds

handoff-lef: finish
	@mkdir -p $(HANDOFF_DIR)
	@$(STAGE) handoff_lef $(HANDOFF_DIR)/lokrum_dlc.lef flow/handoff/abstract.tcl $(FINAL_DB) \
	    -- env HANDOFF_DB=$(FINAL_DB) HANDOFF_OUT=$(HANDOFF_DIR)/lokrum_dlc.lef $(HANDOFF_OPENROAD) flow/handoff/abstract.tcl

handoff-netlist: finish
	@mkdir -p $(HANDOFF_DIR)
	@$(STAGE) handoff_netlist $(HANDOFF_DIR)/lokrum_dlc.v flow/handoff/netlist.tcl $(FINAL_DB) \
	    -- env HANDOFF_DB=$(FINAL_DB) HANDOFF_OUT=$(HANDOFF_DIR)/lokrum_dlc.v $(HANDOFF_OPENROAD) flow/handoff/netlist.tcl

# Parasitics at each corner, from the routed layout
handoff-spef: $(HANDOFF_CORNERS:%=handoff-spef-%)

$(HANDOFF_CORNERS:%=handoff-spef-%): handoff-spef-%: finish
	@mkdir -p $(HANDOFF_DIR)
	@$(STAGE) handoff_spef_$* $(HANDOFF_DIR)/lokrum_dlc_$(corner_$*).spef flow/handoff/parasitics.tcl $(FINAL_DB) \
	    $(RCX_RULES).$(rc_$*).calibre \
	    -- env HANDOFF_DB=$(FINAL_DB) HANDOFF_RULES=$(RCX_RULES).$(rc_$*).calibre \
	       HANDOFF_OUT=$(HANDOFF_DIR)/lokrum_dlc_$(corner_$*).spef $(HANDOFF_OPENROAD) flow/handoff/parasitics.tcl

# Liberty models, one session for each corner and mode
handoff-lib: $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_MODES:%=handoff-lib-$(corner)-%))

define timing_model
.PHONY: handoff-lib-$(1)-$(2)
handoff-lib-$(1)-$(2): handoff-spef-$(1)
	@$$(STAGE) handoff_lib_$(1)_$(2) $$(HANDOFF_DIR)/lokrum_dlc_$$(corner_$(1))_$(2).lib \
	    flow/handoff/timing_model.tcl flow/handoff/corner.tcl $$(FINAL_DB) $$(HANDOFF_DIR)/lokrum_dlc_$$(corner_$(1)).spef \
	    $$(CELL_LIBERTY)$$(corner_$(1)).lib $$(SRAM_LIBERTY) $$(mode_sdc_$(2)) \
	    -- env NUM_CORES=$$(HANDOFF_THREADS) HANDOFF_CORNER=$(1) HANDOFF_MODE=$(2) HANDOFF_DB=$$(FINAL_DB) \
	       HANDOFF_SPEF=$$(HANDOFF_DIR)/lokrum_dlc_$$(corner_$(1)).spef \
	       HANDOFF_OUT=$$(HANDOFF_DIR)/lokrum_dlc_$$(corner_$(1))_$(2).lib $$(HANDOFF_OPENROAD) flow/handoff/timing_model.tcl
endef
$(foreach corner,$(HANDOFF_CORNERS),$(foreach mode,$(HANDOFF_MODES),$(eval $(call timing_model,$(corner),$(mode)))))

# Constraints of each mode as read on the layout at the slow corner
handoff-sdc: $(HANDOFF_MODES:%=handoff-sdc-%)

$(HANDOFF_MODES:%=handoff-sdc-%): handoff-sdc-%: handoff-spef-ss
	@$(STAGE) handoff_sdc_$* $(HANDOFF_DIR)/lokrum_dlc_$*.sdc flow/handoff/constraints.tcl flow/handoff/corner.tcl \
	    $(FINAL_DB) $(SLOW_SPEF) $(CELL_LIBERTY)$(corner_ss).lib $(SRAM_LIBERTY) $(mode_sdc_$*) \
	    -- env NUM_CORES=$(HANDOFF_THREADS) HANDOFF_CORNER=ss HANDOFF_MODE=$* HANDOFF_DB=$(FINAL_DB) HANDOFF_SPEF=$(SLOW_SPEF) \
	       HANDOFF_OUT=$(HANDOFF_DIR)/lokrum_dlc_$*.sdc $(HANDOFF_OPENROAD) flow/handoff/constraints.tcl

# Clock trees in g2 and g1 at the slow corner. On the final layout they
# are timed with the extracted slow-corner parasitics, and on another
# database (CLOCK_DB) with wires estimated from placement unless SPEF names a
# file. CLOCK_LIMITS may replace limits, as in "hclk {1.0 0.6}".
CLOCK_DB ?= $(FINAL_DB)
SPEF ?= $(if $(filter $(FINAL_DB),$(CLOCK_DB)),$(SLOW_SPEF))
CLOCK_LIMITS ?=

clock-report: $(if $(filter $(FINAL_DB),$(CLOCK_DB)),finish) $(if $(filter $(SLOW_SPEF),$(SPEF)),handoff-spef-ss)
	@mkdir -p $(REPORT_DIR)
	@cd $(FLOW_ROOT) && status=0; for mode in g2 g1; do \
	    env NUM_CORES=$(HANDOFF_THREADS) CLOCK_MODE=$$mode CLOCK_DB=$(CLOCK_DB) SPEF=$(SPEF) CLOCK_LIMITS='$(CLOCK_LIMITS)' \
	        $(HANDOFF_OPENROAD) scripts/clock_report.tcl > $(REPORT_DIR)/clock_$$mode.txt 2>&1 || status=1; \
	    sed -n '/^Clock trees/,$$p' $(REPORT_DIR)/clock_$$mode.txt; \
	    grep -q '^Clock trees' $(REPORT_DIR)/clock_$$mode.txt || tail -n 5 $(REPORT_DIR)/clock_$$mode.txt; \
	done; exit $$status

# Insertion delay of every domain at ss, tt and ff on the final layout, each
# corner with its own extracted parasitics, for the integration notes
clock-corners: handoff-spef
	@mkdir -p $(REPORT_DIR)
	@cd $(FLOW_ROOT) && status=0; \
	for spec in ss:slow:$(corner_ss) tt:typical:$(corner_tt) ff:fast:$(corner_ff); do \
	    corner=$${spec%%:*}; rest=$${spec#*:}; \
	    env NUM_CORES=$(HANDOFF_THREADS) CLOCK_MODE=g2 CLOCK_DB=$(FINAL_DB) CLOCK_LIMITS= CLOCK_CORNER=$${rest%%:*} \
	        SPEF=$(HANDOFF_DIR)/lokrum_dlc_$${rest#*:}.spef \
	        $(HANDOFF_OPENROAD) scripts/clock_report.tcl > $(REPORT_DIR)/clock_g2_$$corner.txt 2>&1 || status=1; \
	    sed -n '/^Clock trees/,$$p' $(REPORT_DIR)/clock_g2_$$corner.txt; \
	    grep -q '^Clock trees' $(REPORT_DIR)/clock_g2_$$corner.txt || { tail -n 5 $(REPORT_DIR)/clock_g2_$$corner.txt; status=1; }; \
	done; exit $$status

# Outline, areas and utilization of OUTLINE_DB, with the outline that the
# synthesized netlist gives at 46%
OUTLINE_DB ?= $(FINAL_DB)
SYNTH_NETLIST ?= $(FLOW_DIR)/synth.v

outline-report: $(if $(filter $(FINAL_DB),$(OUTLINE_DB)),finish)
	@mkdir -p $(REPORT_DIR)
	@cd $(FLOW_ROOT) && OUTLINE_DB=$(OUTLINE_DB) SYNTH_NETLIST=$(SYNTH_NETLIST) \
	    $(HANDOFF_OPENROAD) scripts/outline.tcl > $(REPORT_DIR)/outline.txt 2>&1; status=$$?; \
	    sed -n '/^Outline of/,$$p' $(REPORT_DIR)/outline.txt; \
	    grep -q '^Outline of' $(REPORT_DIR)/outline.txt || tail -n 5 $(REPORT_DIR)/outline.txt; \
	    exit $$status

# Each report must fail on its bad inputs
test-clock-report: $(if $(filter $(FINAL_DB),$(CLOCK_DB)),finish)
	cd $(FLOW_ROOT) && tests/cases/clock_report/run.sh $(CLOCK_DB) $(FLOW_DIR)/clock_report_cases

test-outline-report: $(if $(filter $(FINAL_DB),$(OUTLINE_DB)),finish)
	cd $(FLOW_ROOT) && tests/cases/outline/run.sh $(OUTLINE_DB) $(SYNTH_NETLIST) $(FLOW_DIR)/outline_cases
