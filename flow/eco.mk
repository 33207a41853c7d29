# kit update ECO
# A second make reads the level's settings again with the updated kit as PLATFORM_DIR, so that
# every Liberty, LEF, RC and GDS list comes from the kit's copy. The top reads the partition's
# ECO'd views and layout.
ECO_KIT = $(KIT_DIR)
ECO_BUILD := build/eco/$(DESIGN)
ECO_FROZEN := build/$(DESIGN)/8_final.odb
ECO_ENGINE := build/eco/view_engine
ECO_CONFLICTS := $(BUILD)/reports/partition_conflicts.txt
# the partition's ECO keeps clear of the top's wiring over its copies, read from the frozen top
ECO_PARENT := palani_bp
ECO_PARENT_FROZEN := build/$(ECO_PARENT)/8_final.odb
ECO_KEEPOUT := $(BUILD)/keepout.txt
ECO_KEEPOUT_LAYERS := M1 V1 M2 V2 M3 V3 M4 V4 M5

.PHONY: eco eco-stage
# the top's ECO reads the partition's ECO'd views and layout; every make of the ECO'd top
# (the stage, flat timing) must name them, or the stage runs again on the frozen views
ECO_TOP_SETTINGS = ENGINE_VIEWS=$(ECO_ENGINE)/views MACRO_GDS=$(ECO_ENGINE)/8_final.gds
eco: $(ECO_FROZEN) kit
	$(if $(SYNTH_BLACKBOXES),$(MAKE) DESIGN=view_engine eco,$(MAKE) DESIGN=$(ECO_PARENT) final)
	$(MAKE) DESIGN=$(DESIGN) ECO=1 PLATFORM_DIR=$(ECO_KIT) BUILD=$(ECO_BUILD) \
	  $(if $(SYNTH_BLACKBOXES),$(ECO_TOP_SETTINGS)) eco-stage

ifeq ($(ECO),1)

# Each corner's list must hold the three threshold voltages of every group and the
# sequential library, all from the updated kit. A file that the kit's copy names otherwise
# would drop out of the list without an error.
ifeq ($(wildcard $(PLATFORM_DIR)/KIT_UPDATE),)
$(error the ECO reads $(PLATFORM_DIR), which holds no kit update)
endif
ECO_LIBS := $(LIBS_SS) $(LIBS_FF) $(LIBS_TT)
ifneq ($(words $(filter $(PLATFORM_DIR)/%,$(ECO_LIBS))),39)
$(error the ECO finds $(words $(filter $(PLATFORM_DIR)/%,$(ECO_LIBS))) of the 39 cell libraries in $(PLATFORM_DIR))
endif

.PHONY: eco-check
eco-stage: $(BUILD)/synth.v $(BUILD)/8_final.gds $(REPORTS)/8_final.func.summary.txt \
  $(REPORTS)/8_final.shift.summary.txt views eco-check

# the ECO's own targets against the frozen level
eco-check: $(BUILD)/8_final.def
	@python3 scripts/check_eco.py --frozen build/$(DESIGN)/8_final.def --eco $(BUILD)/8_final.def \
	  --settings flow/$(DESIGN).mk --lef $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS) > $(REPORTS)/eco.check.txt \
	  || { cat $(REPORTS)/eco.check.txt; exit 1; }
	@cat $(REPORTS)/eco.check.txt
	$(if $(SYNTH_BLACKBOXES),@$(PARTITION_CONFLICTS) --def $(BUILD)/8_final.def --out $(REPORTS)/partition_conflicts.eco.txt \
	  && test ! -s $(REPORTS)/partition_conflicts.eco.txt \
	  || { echo "eco-check: top nets still touch the partitions' new obstructions"; exit 1; })

INPUTS_eco = $(ECO_FROZEN) $(FUNC_SDC) $(REPAIR_SDC) $(STAGE_SCRIPTS) $(wildcard flow/eco/*.tcl) \
  $(PLATFORM_DIR)/KIT_UPDATE $(ECO_LIBS) flow/eco.mk \
  $(if $(SYNTH_BLACKBOXES),$(MACRO_LEFS) $(MACRO_LIBS_SS) $(MACRO_LIBS_FF) $(MACRO_LIBS_TT) $(ECO_CONFLICTS),$(ECO_KEEPOUT))
$(BUILD)/eco.stamp: $(ECO_FROZEN) $(if $(SYNTH_BLACKBOXES),$(ECO_CONFLICTS),$(ECO_KEEPOUT))

# The top passes wires, vias and supply straps over the partition through the gaps of the
# frozen partition's abstract. The partition's ECO takes every such shape of the frozen top, on
# the partition's layers and over any of its copies, as a routing obstruction, so that its new
# wiring keeps the layer's spacing from them (flow/eco/keepout.tcl). Wires onto the
# partition's pins are cut back around the pins.
INPUTS_keepout = $(ECO_PARENT_FROZEN) flow/eco/keepout.tcl flow/eco.mk
$(BUILD)/keepout.stamp: $(ECO_PARENT_FROZEN)
$(ECO_KEEPOUT): $(BUILD)/keepout.stamp
	@mkdir -p $(LOGS)
	$(call run_logged,env KEEPOUT_TOP=$(ECO_PARENT_FROZEN) KEEPOUT_MACRO=$(DESIGN) \
	  KEEPOUT_LAYERS='$(ECO_KEEPOUT_LAYERS)' KEEPOUT_MARGIN=1 KEEPOUT_PIN_CLEARANCE=0.1 KEEPOUT_OUT=$@ \
	  $(LAYOUT_TOOL) flow/eco/keepout.tcl,$(LOGS)/keepout.log)

# The top's nets that pass within spacing of what each partition's ECO'd abstract obstructs and
# its frozen one did not; the top's ECO routes them again. The top's ECO'd layout must then
# hold none (eco-check).
PARTITION_CONFLICTS = python3 scripts/partition_conflicts.py --tech-lef $(TECH_LEF) \
  --abstract $(ENGINE_VIEWS)/view_engine.lef --frozen-abstract build/view_engine/views/view_engine.lef \
  --macro view_engine
$(ECO_CONFLICTS): $(ECO_FROZEN:.odb=.def) $(ENGINE_VIEWS)/view_engine.lef build/view_engine/views/view_engine.lef \
  scripts/partition_conflicts.py
	@mkdir -p $(@D)
	$(PARTITION_CONFLICTS) --def $(ECO_FROZEN:.odb=.def) --out $@

# The frozen synthesized netlist with the same replacements, which sign-off proves the ECO'd
# netlist equal to. The frozen one holds banned cells, which the updated kit no longer
# describes, and a fresh synthesis left 358 registers undecided after 14 minutes.
ECO_SYNTH := build/$(DESIGN)/1_synth.v
INPUTS_eco_synth = $(ECO_SYNTH) $(STAGE_SCRIPTS) flow/eco/synth.tcl flow/eco/replacements.tcl \
  $(PLATFORM_DIR)/KIT_UPDATE flow/eco.mk
$(BUILD)/eco_synth.stamp: $(ECO_SYNTH)
$(BUILD)/synth.v: $(BUILD)/eco_synth.stamp
	@mkdir -p $(LOGS) $(REPORTS)
	$(call run_logged,env ECO_SYNTH_START=$(ECO_SYNTH) \
	  $(LAYOUT_TOOL) flow/eco/synth.tcl,$(LOGS)/eco_synth.log)

# Hold repair aims at the flow's margin in the partition, because flat timing of the top reads
# hold inside it a few picoseconds worse. The top met sign-off with less than that margin, and
# aiming at it there padded some 800 ends for one that missed by a fraction of a picosecond.
ECO_HOLD_MARGIN = $(if $(SYNTH_BLACKBOXES),0,$(HOLD_MARGIN))

# the frozen database is copied, never written
$(BUILD)/8_final.odb: $(BUILD)/eco.stamp
	@mkdir -p $(LOGS) $(REPORTS)
	@cp $(ECO_FROZEN) $(BUILD)/frozen.odb
	$(call run_logged,env ECO_START=$(BUILD)/frozen.odb ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) \
	  ECO_REROUTE=$(if $(SYNTH_BLACKBOXES),$(ECO_CONFLICTS)) \
	  ECO_ABSTRACTS='$(if $(SYNTH_BLACKBOXES),$(ENGINE_VIEWS)/view_engine.lef)' \
	  ECO_KEEPOUT=$(if $(SYNTH_BLACKBOXES),,$(ECO_KEEPOUT)) \
	  $(LAYOUT_TOOL) flow/eco/eco.tcl,$(LOGS)/eco.log)

endif
