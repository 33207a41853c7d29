# release 1.2: both levels again from the patched RTL on the updated kit, in build/lp. A second
# make reads the level's settings with the kit's copy as PLATFORM_DIR, and the top reads the
# 1.2 partition's views, netlist and layout.
LP_ENGINE := build/lp/view_engine
LP_TOP_SETTINGS = ENGINE_VIEWS=$(LP_ENGINE)/views MACRO_GDS=$(LP_ENGINE)/8_final.gds \
  ENGINE_NETLIST=$(LP_ENGINE)/8_final.v ENGINE_SPEF=$(LP_ENGINE)/reports/8_final.func.spef
LP_FLAGS = LP=1 PLATFORM_DIR=$(KIT_DIR) BUILD=build/lp/$(DESIGN) $(if $(SYNTH_BLACKBOXES),$(LP_TOP_SETTINGS))

# make DESIGN=X lp-TARGET runs TARGET of the 1.2 build of level X
.PHONY: lp-prepare
lp-prepare: kit eco-rtl lp-rtl
	$(MAKE) DESIGN=$(DESIGN) floorplan
lp-%: lp-prepare
	$(MAKE) DESIGN=$(DESIGN) $(LP_FLAGS) $*

# both 1.2 levels from RTL to GDS with the own checks and a whole sign-off run of each, the
# partition first because the top reads its views, netlist and sign-off run
.PHONY: lp-signoff lp-checks lp-handoff checks-view_engine_lp checks-palani_bp_lp
lp-signoff:
	$(MAKE) checks-view_engine_lp
	signoff run signoff/view_engine_lp.toml $(SIGNOFF_FLAGS)
	$(MAKE) checks-palani_bp_lp
	$(MAKE) lp-power-formula
	signoff run signoff/palani_bp_lp.toml $(SIGNOFF_FLAGS)
checks-view_engine_lp:
	$(MAKE) DESIGN=view_engine lp-checks
checks-palani_bp_lp:
	$(MAKE) DESIGN=palani_bp lp-checks

# The top adds four states from power-up on both routed netlists, flat timing with the 1.2
# partition's netlist and parasitics, and the clock insertion at its ports.
LP_TOP_CHECKS = four-state-netlist flat-timing port-clocks
# each level's own SRAMs, each with its clock gate
SRAM_GATES_view_engine := 8
SRAM_GATES_palani_bp := 6
lp-checks: lp-prepare
	$(MAKE) DESIGN=$(DESIGN) $(LP_FLAGS) gds views routed_picture report STAGE=8_final
	$(MAKE) DESIGN=$(DESIGN) $(LP_FLAGS) floorplan-compare lef-compare slvt final-equivalence \
	  scan-shift SCAN_PARTITIONS=build/lp SCAN_BUILD=build/lp/scan/$(DESIGN) \
	  $(if $(SYNTH_BLACKBOXES),$(LP_TOP_CHECKS))
	python3 scripts/check_sram_gates.py build/lp/$(DESIGN)/8_final.v --expect $(SRAM_GATES_$(DESIGN))

# the views of both levels of release 1.4 in build/handoff/lp, with the SDC that their sign-off
# configurations read
lp-handoff:
	$(MAKE) DESIGN=view_engine lp-gds lp-views lp-report STAGE=8_final
	$(MAKE) DESIGN=palani_bp lp-gds lp-views lp-report STAGE=8_final
	python3 scripts/handoff.py --design view_engine --build build/lp/view_engine --kit $(KIT_DIR) \
	  --signoff signoff/view_engine_lp.toml --out build/handoff/lp/view_engine
	python3 scripts/handoff.py --design palani_bp --build build/lp/palani_bp --kit $(KIT_DIR) \
	  --signoff signoff/palani_bp_lp.toml --out build/handoff/lp/palani_bp

ifeq ($(LP),1)

ifeq ($(wildcard $(PLATFORM_DIR)/KIT_UPDATE),)
$(error release 1.2 builds on the kit update, and $(PLATFORM_DIR) holds none)
endif

INPUTS_1_synth += $(LP_SETTINGS)
INPUTS_2_floorplan += $(FLOORPLAN_REFERENCE)
$(BUILD)/2_floorplan.stamp: $(FLOORPLAN_REFERENCE)
$(BUILD)/floorplan_reference.def: $(FLOORPLAN_SOURCE) scripts/floorplan_reference.py
	python3 scripts/floorplan_reference.py --def $(FLOORPLAN_SOURCE) --lef $(MACRO_LEFS) --out $@
INPUTS_2_floorplan += $(PIN_REFERENCE)
$(BUILD)/2_floorplan.stamp: $(PIN_REFERENCE)
$(BUILD)/pin_reference.tcl: $(PIN_SOURCE) scripts/floorplan_reference.py
	python3 scripts/floorplan_reference.py --def $(PIN_SOURCE) --pins $@
INPUTS_5_place += flow/eco_outputs/gates.tcl

# clock tree, with the gate placement and scan restitch of both levels
INPUTS_6_cts += flow/lp/common/clock_gates.tcl flow/lp/common/restitch.tcl scripts/hold_cells.tcl

# power recovery on the routed database, ahead of fill
SCRIPT_7_recover := recover.tcl
INPUTS_7_recover = $(BUILD)/7_route.odb $(FUNC_SDC) $(REPAIR_SDC) $(STAGE_SCRIPTS) $(FLOW_SCRIPTS)/recover.tcl \
  flow/lp/common/recover.tcl
$(BUILD)/7_recover.stamp: $(BUILD)/7_route.odb
INPUTS_8_final = $(BUILD)/7_recover.odb $(STAGE_SCRIPTS) $(FLOW_SCRIPTS)/final.tcl flow/lp/common/final.tcl
$(BUILD)/8_final.stamp: $(BUILD)/7_recover.odb
recover: $(BUILD)/7_recover.odb

# equivalence of the finished netlist with the RTL, after the tree, restitch and recovery
.PHONY: final-equivalence
final-equivalence: $(BUILD)/final_equivalence/pass
INPUTS_final_equivalence = $(BUILD)/8_final.v $(BUILD)/1_synth.v $(RTL_FILES) tools/equivalence.sh tools/remove_ports.py
$(BUILD)/final_equivalence.stamp: $(BUILD)/8_final.v $(BUILD)/1_synth.v
$(BUILD)/final_equivalence/pass: $(BUILD)/final_equivalence.stamp
	@mkdir -p $(LOGS)
	$(call run_logged,$(call equivalence_run,$(BUILD)/final_equivalence,$(BUILD)/8_final.v,\
	  $(BUILD)/1_synth_stages,$(RTL_FILES)),$(LOGS)/final_equivalence.log)

# floorplan check against release 1.1's layout, whose outline, pins and macros must stay. The
# partition's placement is held to the start's utilization and its final layout to 70%
.PHONY: floorplan-compare
COMPARE_STAGE ?= 8_final
COMPARE_REFERENCE ?= $(if $(SYNTH_BLACKBOXES),build/eco_outputs/palani_bp,build/eco/view_engine)/8_final.def
COMPARE_REFERENCE_LEFS = $(TECH_LEF) $(CELL_LEFS) \
  $(if $(SYNTH_BLACKBOXES),$(subst $(ENGINE_VIEWS)/,build/eco/view_engine/views/,$(MACRO_LEFS)),$(MACRO_LEFS))
COMPARE_REPORT = $(REPORTS)/floorplan_compare.$(COMPARE_STAGE).txt
COMPARE_CHECK = $(if $(SYNTH_BLACKBOXES),python3 scripts/check_top_floorplan.py --eco,\
  python3 scripts/check_floorplan.py --compare $(if $(filter 8_final,$(COMPARE_STAGE)),--final)) \
  --def $(BUILD)/$(COMPARE_STAGE).def --settings flow/$(DESIGN).mk --lef $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS) \
  --frozen $(COMPARE_REFERENCE) --frozen-lef $(COMPARE_REFERENCE_LEFS)
floorplan-compare: $(BUILD)/$(COMPARE_STAGE).def
	@mkdir -p $(REPORTS)
	@$(COMPARE_CHECK) > $(COMPARE_REPORT) 2>&1; status=$$?; cat $(COMPARE_REPORT); exit $$status

# the abstract's outline and pins against release 1.1's, which the chip keeps
.PHONY: lef-compare
LEF_REFERENCE ?= $(if $(SYNTH_BLACKBOXES),build/eco_outputs/palani_bp,build/eco/view_engine)/views/$(DESIGN).lef
lef-compare: $(VIEWS)/$(DESIGN).lef
	python3 scripts/compare_lef.py --lef $(VIEWS)/$(DESIGN).lef --earlier $(LEF_REFERENCE)

# planted faults in copies of the layout, each of which the comparison must refuse
.PHONY: floorplan-compare-faults
floorplan-compare-faults: $(BUILD)/$(COMPARE_STAGE).def
	python3 tests/cases/eco_floorplan_faults.py --work build/lp/floorplan_faults/$(DESIGN) -- $(COMPARE_CHECK)

endif
