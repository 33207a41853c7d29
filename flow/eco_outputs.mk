# functional ECO at the top's outputs
# A second make reads the top's settings with the updated kit and the partition's ECO'd views,
# as the kit update's top does, and builds in its own folder from the kit update's routed top.
OUTPUTS_ECO_BUILD := build/eco_outputs/palani_bp
OUTPUTS_ECO_FLAGS = OUTPUTS_ECO=1 PLATFORM_DIR=$(KIT_DIR) BUILD=$(OUTPUTS_ECO_BUILD) $(ECO_TOP_SETTINGS)
OUTPUTS_ECO_START := build/eco/palani_bp/8_final.odb
OUTPUTS_ECO_SYNTH_START := build/eco/palani_bp/synth.v
ECO_RTL_DIR ?= build/eco_outputs/src

.PHONY: eco-outputs eco-outputs-stage eco-outputs-script
eco-outputs:
	$(MAKE) DESIGN=palani_bp eco
	$(MAKE) eco-rtl
	$(MAKE) DESIGN=palani_bp $(OUTPUTS_ECO_FLAGS) eco-outputs-stage

# the own checks of the ECO'd top: equivalence with the patched RTL, scan shift through every
# chain and its gate, four states from power-up on the routed netlists of both levels, and flat
# timing with the kit update's partitions
.PHONY: eco-outputs-equivalence eco-outputs-scan-shift eco-outputs-four-state eco-outputs-flat-timing
OUTPUTS_ECO_PARTITION = ENGINE_NETLIST=$(ECO_ENGINE)/8_final.v ENGINE_SPEF=$(ECO_ENGINE)/reports/8_final.func.spef
eco-outputs-equivalence:
	$(MAKE) DESIGN=palani_bp $(OUTPUTS_ECO_FLAGS) $(OUTPUTS_ECO_BUILD)/outputs_equivalence/pass
eco-outputs-scan-shift:
	$(MAKE) DESIGN=palani_bp $(OUTPUTS_ECO_FLAGS) scan-shift SCAN_NETLIST=$(OUTPUTS_ECO_BUILD)/8_final.v \
	  SCAN_PARTITIONS=build/eco SCAN_BUILD=build/eco_outputs/scan/palani_bp
eco-outputs-four-state:
	$(MAKE) DESIGN=palani_bp $(OUTPUTS_ECO_FLAGS) $(OUTPUTS_ECO_PARTITION) four-state-netlist
eco-outputs-flat-timing:
	$(MAKE) DESIGN=palani_bp $(OUTPUTS_ECO_FLAGS) $(OUTPUTS_ECO_PARTITION) flat-timing

# the functional ECO with the own checks, and with a whole sign-off run of the changed top
.PHONY: eco-outputs-signoff checks-palani_bp_outputs_eco
eco-outputs-signoff: checks-palani_bp_outputs_eco
	signoff run signoff/palani_bp_outputs_eco.toml $(SIGNOFF_FLAGS)
checks-palani_bp_outputs_eco:
	$(MAKE) eco-outputs
	$(MAKE) eco-outputs-check
	$(MAKE) DESIGN=palani_bp slvt SLVT_DEF=$(OUTPUTS_ECO_BUILD)/8_final.def
	$(MAKE) DESIGN=palani_bp eco-floorplan ECO_FLOORPLAN_DEF=$(OUTPUTS_ECO_BUILD)/8_final.def
	$(MAKE) eco-outputs-equivalence
	$(MAKE) eco-outputs-scan-shift
	$(MAKE) DESIGN=palani_bp four-state-outputs
	$(MAKE) eco-outputs-four-state
	$(MAKE) eco-outputs-flat-timing
	$(MAKE) eco-outputs-picture

# a script of one's own on the ECO's settings, for studies
eco-outputs-script:
	$(LAYOUT_TOOL) $(SCRIPT)

ifeq ($(OUTPUTS_ECO),1)

ifeq ($(wildcard $(PLATFORM_DIR)/KIT_UPDATE),)
$(error the functional ECO reads $(PLATFORM_DIR), which holds no kit update)
endif

eco-outputs-stage: $(BUILD)/synth.v $(BUILD)/8_final.gds $(REPORTS)/8_final.func.summary.txt \
  $(REPORTS)/8_final.shift.summary.txt views

# the patched RTL, and the frozen synthesis's register hints, which the gates leave valid
OUTPUTS_ECO_PATCHED := rtl/vox_egress.sv
RTL_FILES := $(foreach file,$(RTL_FILES),$(if $(filter $(file),$(OUTPUTS_ECO_PATCHED)),$(ECO_RTL_DIR)/$(file),$(file)))
INPUTS_outputs_equivalence = $(BUILD)/8_final.v $(RTL_FILES) build/palani_bp/1_synth_stages/* \
  tools/equivalence.sh tools/remove_ports.py
$(BUILD)/outputs_equivalence.stamp: $(BUILD)/8_final.v
$(BUILD)/outputs_equivalence/pass: $(BUILD)/outputs_equivalence.stamp
	@mkdir -p $(LOGS)
	$(call run_logged,$(call equivalence_run,$(BUILD)/outputs_equivalence,$(BUILD)/8_final.v,\
	  build/palani_bp/1_synth_stages,$(RTL_FILES)),$(LOGS)/equivalence.log)

# the kit update's synthesized top with the same gates
INPUTS_outputs_synth = $(OUTPUTS_ECO_SYNTH_START) $(STAGE_SCRIPTS) flow/eco_outputs/synth.tcl \
  flow/eco_outputs/gates.tcl flow/eco_outputs.mk
$(BUILD)/outputs_synth.stamp: $(OUTPUTS_ECO_SYNTH_START)
$(BUILD)/synth.v: $(BUILD)/outputs_synth.stamp
	@mkdir -p $(LOGS) $(REPORTS)
	$(call run_logged,env OUTPUTS_SYNTH_START=$(OUTPUTS_ECO_SYNTH_START) \
	  $(LAYOUT_TOOL) flow/eco_outputs/synth.tcl,$(LOGS)/outputs_synth.log)

# the kit update's routed top is copied, never written
INPUTS_outputs = $(OUTPUTS_ECO_START) $(FUNC_SDC) $(REPAIR_SDC) $(STAGE_SCRIPTS) \
  flow/eco_outputs/outputs.tcl flow/eco_outputs/gates.tcl flow/eco_outputs.mk \
  $(PLATFORM_DIR)/KIT_UPDATE $(MACRO_LEFS) $(MACRO_LIBS_SS) $(MACRO_LIBS_FF) $(MACRO_LIBS_TT)
$(BUILD)/outputs.stamp: $(OUTPUTS_ECO_START)
$(BUILD)/8_final.odb: $(BUILD)/outputs.stamp
	@mkdir -p $(LOGS) $(REPORTS)
	@cp $(OUTPUTS_ECO_START) $(BUILD)/start.odb
	$(call run_logged,env OUTPUTS_START=$(BUILD)/start.odb \
	  $(LAYOUT_TOOL) flow/eco_outputs/outputs.tcl,$(LOGS)/outputs.log)

endif

# the functional ECO's own targets against the kit update's top and partition
.PHONY: eco-outputs-check eco-outputs-check-stage
eco-outputs-check:
	$(MAKE) DESIGN=palani_bp $(OUTPUTS_ECO_FLAGS) eco-outputs-check-stage
OUTPUTS_ECO_CHECK = python3 scripts/check_outputs_eco.py --start build/eco/palani_bp/8_final.def \
  --eco $(OUTPUTS_ECO_BUILD)/8_final.def --gds $(OUTPUTS_ECO_BUILD)/8_final.gds \
  --partition-gds $(ECO_ENGINE)/8_final.gds --summary $(OUTPUTS_ECO_BUILD)/reports/8_final.func.summary.txt \
  --settings flow/palani_bp.mk --lef $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS)
eco-outputs-check-stage:
	@mkdir -p $(OUTPUTS_ECO_BUILD)/reports
	@$(OUTPUTS_ECO_CHECK) > $(OUTPUTS_ECO_BUILD)/reports/outputs.check.txt \
	  || { cat $(OUTPUTS_ECO_BUILD)/reports/outputs.check.txt; exit 1; }
	@cat $(OUTPUTS_ECO_BUILD)/reports/outputs.check.txt

# picture of the changed top, routed
OUTPUTS_ECO_PICTURE := doc/images/palani_bp_outputs_eco_routed.png
.PHONY: eco-outputs-picture
eco-outputs-picture:
	$(MAKE) DESIGN=palani_bp $(OUTPUTS_ECO_FLAGS) $(OUTPUTS_ECO_PICTURE)
ifeq ($(OUTPUTS_ECO),1)
INPUTS_outputs_picture = $(BUILD)/8_final.def $(FLOW_SCRIPTS)/picture.tcl
$(BUILD)/outputs_picture.stamp: $(BUILD)/8_final.def
$(OUTPUTS_ECO_PICTURE): $(BUILD)/outputs_picture.stamp
	@mkdir -p $(@D) $(LOGS)
	@echo picture
	@QT_QPA_PLATFORM=offscreen DEF=$(BUILD)/8_final.def IMAGE=$@ \
	  $(OPENROAD) -no_splash -exit $(FLOW_SCRIPTS)/picture.tcl > $(LOGS)/picture.log 2>&1 \
	  || { tail -n 20 $(LOGS)/picture.log; exit 1; }
endif
