DESIGN ?= view_engine
FLOW_SCRIPTS := flow/common

include flow/$(DESIGN).mk
ifeq ($(LP),1)
include flow/lp/$(DESIGN).mk
endif
include tools/tools.mk
include tools/layout.mk

export DESIGN BUILD REPORTS VIEWS FLOW_SCRIPTS FUNC_SDC SHIFT_SDC

.PHONY: all synth floorplan pdn scan place cts route final gds report views picture routed_picture check equivalence early ci clean FORCE
.DELETE_ON_ERROR:

all: report views

synth: $(BUILD)/1_synth.v
floorplan: $(BUILD)/2_floorplan.odb
pdn: $(BUILD)/3_pdn.odb
scan: $(BUILD)/4_scan.odb
place: $(BUILD)/5_place.odb
cts: $(BUILD)/6_cts.odb
route: $(BUILD)/7_route.odb
final: $(BUILD)/8_final.odb
gds: $(BUILD)/8_final.gds
STAGE ?= 5_place
report: $(REPORTS)/$(STAGE).func.summary.txt $(REPORTS)/$(STAGE).shift.summary.txt
views: $(if $(VIEW_CORNERS),$(VIEWS)/$(DESIGN).lef $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/$(DESIGN)_$(corner).lib))
ROUTED_PICTURE ?= doc/images/$(DESIGN)_routed.png
picture: $(PICTURE)
routed_picture: $(ROUTED_PICTURE)
equivalence: $(BUILD)/equivalence/pass

# a stage runs again when the content of its inputs changes, not their dates. Each stamp
# holds a hash of the stage's inputs and is rewritten only when that hash changes
define content_stamp
@mkdir -p $(@D)
@sha256sum $(sort $(1)) | sha256sum > $@.next
@if cmp -s $@.next $@; then rm -f $@.next; else mv -f $@.next $@; fi
endef

# a design's own scripts may source the common ones, and a new macro view reruns the layout
STAGE_SCRIPTS := $(FLOW_SCRIPTS)/setup.tcl flow/common/setup.tcl flow/$(DESIGN).mk $(LP_SETTINGS) \
  $(MACRO_LEFS) $(MACRO_LIBS) $(MACRO_LIBS_SS) $(MACRO_LIBS_FF) $(MACRO_LIBS_TT)
SCRIPT_2_floorplan := floorplan.tcl
SCRIPT_3_pdn := pdn.tcl
SCRIPT_4_scan := scan_swap.tcl
SCRIPT_5_place := place.tcl
SCRIPT_6_cts := cts.tcl
SCRIPT_7_route := route.tcl
SCRIPT_8_final := final.tcl

INPUTS_1_synth = $(RTL_FILES) $(FUNC_SDC) tools/synth.tcl tools/tools.mk flow/$(DESIGN).mk
INPUTS_2_floorplan = $(BUILD)/1_synth.v $(FUNC_SDC) $(STAGE_SCRIPTS) $(FLOW_SCRIPTS)/floorplan.tcl
INPUTS_3_pdn = $(BUILD)/2_floorplan.odb $(STAGE_SCRIPTS) $(FLOW_SCRIPTS)/pdn.tcl $(wildcard $(FLOW_SCRIPTS)/mesh.tcl) \
  flow/common/pin_vias.tcl
INPUTS_4_scan = $(BUILD)/3_pdn.odb $(STAGE_SCRIPTS) $(FLOW_SCRIPTS)/scan_swap.tcl flow/common/scan_swap.tcl
INPUTS_5_place = $(BUILD)/4_scan.odb $(FUNC_SDC) $(STAGE_SCRIPTS) $(FLOW_SCRIPTS)/place.tcl
INPUTS_6_cts = $(BUILD)/5_place.odb $(FUNC_SDC) $(REPAIR_SDC) $(STAGE_SCRIPTS) $(FLOW_SCRIPTS)/cts.tcl
INPUTS_7_route = $(BUILD)/6_cts.odb $(FUNC_SDC) $(REPAIR_SDC) $(STAGE_SCRIPTS) $(FLOW_SCRIPTS)/route.tcl
INPUTS_8_final = $(BUILD)/7_route.odb $(STAGE_SCRIPTS) $(FLOW_SCRIPTS)/final.tcl
INPUTS_views = $(BUILD)/8_final.odb $(FUNC_SDC) $(STAGE_SCRIPTS) $(FLOW_SCRIPTS)/views.tcl
INPUTS_gds = $(BUILD)/8_final.def $(FLOW_SCRIPTS)/gds.py $(MACRO_GDS)
INPUTS_equivalence = $(BUILD)/$(EQUIVALENCE_STAGE).v $(BUILD)/1_synth.v $(RTL_FILES) tools/equivalence.sh tools/remove_ports.py

$(BUILD)/2_floorplan.stamp: $(BUILD)/1_synth.v
$(BUILD)/3_pdn.stamp: $(BUILD)/2_floorplan.odb
$(BUILD)/4_scan.stamp: $(BUILD)/3_pdn.odb
$(BUILD)/5_place.stamp: $(BUILD)/4_scan.odb
$(BUILD)/6_cts.stamp: $(BUILD)/5_place.odb
$(BUILD)/7_route.stamp: $(BUILD)/6_cts.odb
$(BUILD)/8_final.stamp: $(BUILD)/7_route.odb
$(BUILD)/views.stamp: $(BUILD)/8_final.odb
$(BUILD)/gds.stamp: $(BUILD)/8_final.def
$(BUILD)/equivalence.stamp: $(BUILD)/5_place.odb $(BUILD)/1_synth.v

$(BUILD)/%.stamp: FORCE
	$(call content_stamp,$(INPUTS_$*))

# reports of a stage in both modes
$(foreach stage,5_place 6_cts 7_route 8_final,$(foreach mode,func shift,\
  $(eval INPUTS_report.$(stage).$(mode) = $(BUILD)/$(stage).odb $(FUNC_SDC) $(SHIFT_SDC) $(STAGE_SCRIPTS) $(FLOW_SCRIPTS)/report.tcl) \
  $(eval $(BUILD)/report.$(stage).$(mode).stamp: $(BUILD)/$(stage).odb)))

$(BUILD)/5_place.v $(BUILD)/5_place.def: $(BUILD)/5_place.odb ;
$(BUILD)/8_final.v $(BUILD)/8_final.def: $(BUILD)/8_final.odb ;

# GDS: the routed DEF merged with the cells' layouts. The platform's SRAMs have no layout
GDS_FILES := $(foreach vt,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
NO_LAYOUT_MACROS ?= fakeram7_*
$(BUILD)/8_final.gds: $(BUILD)/gds.stamp
	@mkdir -p $(LOGS)
	@echo gds
	@klayout -zz -rd design=$(DESIGN) -rd def_file=$(BUILD)/8_final.def -rd output=$@ \
	  -rd lefs="$(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS)" -rd gds="$(GDS_FILES)" \
	  -rd macro_gds="$(MACRO_GDS)" -rd no_layout="$(NO_LAYOUT_MACROS)" \
	  -rd technology_file=$(PLATFORM_DIR)/KLayout/asap7.lyt \
	  -r $(FLOW_SCRIPTS)/gds.py > $(LOGS)/gds.log 2>&1 || { tail -n 20 $(LOGS)/gds.log; exit 1; }
$(VIEWS)/$(DESIGN).lef: $(VIEWS)/$(DESIGN)_$(firstword $(VIEW_CORNERS)).lib ;

# picture of the placed partition, drawn by OpenROAD's viewer without a display
$(PICTURE): $(BUILD)/picture.stamp
	@mkdir -p $(@D) $(LOGS)
	@echo picture
	@QT_QPA_PLATFORM=offscreen DEF=$(BUILD)/5_place.def IMAGE=$@ \
	  $(OPENROAD) -no_splash -exit $(FLOW_SCRIPTS)/picture.tcl > $(LOGS)/picture.log 2>&1 \
	  || { tail -n 20 $(LOGS)/picture.log; exit 1; }
INPUTS_picture = $(BUILD)/5_place.def $(FLOW_SCRIPTS)/picture.tcl
$(BUILD)/picture.stamp: $(BUILD)/5_place.def

# picture of the routed layout
$(ROUTED_PICTURE): $(BUILD)/picture_routed.stamp
	@mkdir -p $(@D) $(LOGS)
	@echo picture_routed
	@QT_QPA_PLATFORM=offscreen DEF=$(BUILD)/8_final.def IMAGE=$@ \
	  $(OPENROAD) -no_splash -exit $(FLOW_SCRIPTS)/picture.tcl > $(LOGS)/picture_routed.log 2>&1 \
	  || { tail -n 20 $(LOGS)/picture_routed.log; exit 1; }
INPUTS_picture_routed = $(BUILD)/8_final.def $(FLOW_SCRIPTS)/picture.tcl
$(BUILD)/picture_routed.stamp: $(BUILD)/8_final.def

# floorplan and scan targets, the partition's check unless the design names its own
FLOORPLAN_CHECK ?= python3 scripts/check_floorplan.py --def $(CHECK_DEF) \
  --settings flow/$(DESIGN).mk --lef $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS)

# CHECK_DEF names another layout, such as a damaged copy that the check must refuse
CHECK_DEF ?= $(BUILD)/5_place.def
check: $(BUILD)/5_place.def
	@$(FLOORPLAN_CHECK)

early: $(BUILD)/5_place.def
	signoff run signoff/$(DESIGN).toml --early $(BUILD)/5_place.def

# SLVT share of a level's standard cells, at most 32%
.PHONY: slvt
SLVT_DEF ?= $(BUILD)/8_final.def
slvt: $(SLVT_DEF)
	python3 scripts/check_slvt.py --def $(SLVT_DEF)

# clock latency and skew at the registers behind the top's stream and ring ports
.PHONY: port-clocks
port-clocks: $(REPORTS)/8_final.func.summary.txt
	@mkdir -p $(LOGS)
	$(call run_logged,env REPORT_STAGE=8_final $(LAYOUT_TOOL) scripts/port_clocks.tcl,$(LOGS)/port_clocks.log)
	@grep -A8 '^group' $(LOGS)/port_clocks.log | tee $(REPORTS)/8_final.port_clocks.txt

# static drop of one rail of a routed layout, with another mesh (DROP_MESH) or with some layers
# taken as ideal (DROP_IDEAL), to find where the drop is spent. It runs in OpenROAD, whose solver
# sign-off uses, on the DEF
.PHONY: drop-study
DROP_DB ?= $(BUILD)/8_final.def
DROP_NET ?= VDD
DROP_TOOL ?= openroad
DROP_SELF_CONTAINED ?= 0
DROP_CURRENTS ?= 0
DROP_OUT ?= build/drop_study/$(DESIGN).$(DROP_NET)
drop-study:
	env DROP_DB=$(DROP_DB) DROP_NET=$(DROP_NET) DROP_OUT=$(DROP_OUT) DROP_MESH='$(DROP_MESH)' \
	  DROP_IDEAL='$(DROP_IDEAL)' DROP_SELF_CONTAINED=$(DROP_SELF_CONTAINED) DROP_CURRENTS=$(DROP_CURRENTS) \
	  $(DROP_TOOL) -threads $(THREADS) -no_splash -exit scripts/drop_study.tcl

# scan shift simulation of the stitched netlist, with each partition as its own final netlist
.PHONY: scan-shift
SCAN_STAGE ?= 8_final
SCAN_NETLIST ?= $(BUILD)/$(SCAN_STAGE).v
SCAN_BUILD ?= build/scan/$(DESIGN)
# the folder that holds each partition's final netlist: build/eco for the ECO'd top
SCAN_PARTITIONS ?= build
scan-shift:
	python3 scripts/scan_shift.py --level $(DESIGN) --netlist $(SCAN_NETLIST) \
	  $(foreach partition,$(SYNTH_BLACKBOXES),--partition $(SCAN_PARTITIONS)/$(partition)/8_final.v) \
	  --simulator '$(SCAN_SIMULATOR)' --build $(SCAN_BUILD)

ci:
	.ci/flow.sh

# Each whole sign-off run writes its figures to runs/signoff.csv (--record). A release run gives
# SIGNOFF_FLAGS=--release: every bar of a release, and the figures compared with that file
SIGNOFF_FLAGS ?= --record

# each configuration's level from RTL to GDS with the project's own checks
.PHONY: checks-view_engine checks-palani_bp checks-view_engine_eco checks-palani_bp_eco
checks-view_engine:
	$(MAKE) DESIGN=view_engine gds views routed_picture report STAGE=8_final
	$(MAKE) DESIGN=view_engine check slvt scan-shift CHECK_DEF=build/view_engine/8_final.def
checks-palani_bp:
	$(MAKE) DESIGN=palani_bp gds views routed_picture report STAGE=8_final
	$(MAKE) DESIGN=palani_bp check slvt scan-shift four-state flat-timing port-clocks CHECK_DEF=build/palani_bp/8_final.def

# the kit update by ECO on the frozen databases, each level with the own checks. make eco ends
# with the ECO's target check
ECO_FLAT = ECO=1 PLATFORM_DIR=$(KIT_DIR) BUILD=build/eco/palani_bp $(ECO_TOP_SETTINGS) \
  ENGINE_NETLIST=build/eco/view_engine/8_final.v ENGINE_SPEF=build/eco/view_engine/reports/8_final.func.spef
checks-view_engine_eco:
	$(MAKE) DESIGN=view_engine eco
	$(MAKE) DESIGN=view_engine slvt scan-shift SLVT_DEF=build/eco/view_engine/8_final.def \
	  SCAN_NETLIST=build/eco/view_engine/8_final.v SCAN_BUILD=build/eco/scan/view_engine
	$(MAKE) DESIGN=view_engine eco-floorplan eco-floorplan-faults
checks-palani_bp_eco:
	$(MAKE) DESIGN=palani_bp eco
	$(MAKE) DESIGN=palani_bp slvt scan-shift SLVT_DEF=build/eco/palani_bp/8_final.def \
	  SCAN_NETLIST=build/eco/palani_bp/8_final.v SCAN_PARTITIONS=build/eco SCAN_BUILD=build/eco/scan/palani_bp
	$(MAKE) DESIGN=palani_bp eco-floorplan eco-floorplan-faults
	$(MAKE) DESIGN=palani_bp $(ECO_FLAT) flat-timing

# every configuration from RTL to GDS with the own checks and a whole sign-off run, then the
# hand-off views. The builds run one after another in one chain, and the sign-off runs, one
# at a time for memory, in a second chain, each as soon as its build is done. A level's run
# follows its partition's, whose figures it reads.
SIGNOFF_ORDER := view_engine palani_bp view_engine_eco palani_bp_eco palani_bp_outputs_eco view_engine_lp palani_bp_lp
RELEASE_MARKS := build/release
.PHONY: signoff signoff-builds signoff-runs
signoff:
	@rm -rf $(RELEASE_MARKS) && mkdir -p $(RELEASE_MARKS)
	$(MAKE) kit eco-rtl lp-rtl
	@{ $(MAKE) signoff-builds && touch $(RELEASE_MARKS)/built || touch $(RELEASE_MARKS)/failed; } & \
	  $(MAKE) signoff-runs; runs=$$?; wait; test $$runs -eq 0 -a -e $(RELEASE_MARKS)/built
	$(MAKE) handoff
signoff-builds:
	@for config in $(SIGNOFF_ORDER); do \
	  date -u "+%F %T checks-$$config"; \
	  $(MAKE) checks-$$config || exit 1; \
	  touch $(RELEASE_MARKS)/$$config; \
	done
signoff-runs:
	@failed=""; \
	for config in $(SIGNOFF_ORDER); do \
	  until test -e $(RELEASE_MARKS)/$$config; do \
	    test -e $(RELEASE_MARKS)/failed && { echo "signoff: the build of $$config failed"; exit 1; }; \
	    sleep 20; \
	  done; \
	  if test $$config = palani_bp_lp; then $(MAKE) lp-power-formula || failed="$$failed lp-power-formula"; fi; \
	  date -u "+%F %T signoff run $$config"; \
	  signoff run signoff/$$config.toml $(SIGNOFF_FLAGS) || failed="$$failed $$config"; \
	done; \
	date -u "+%F %T sign-off runs done"; \
	test -z "$$failed" || { echo "signoff: not signed off:$$failed"; exit 1; }

# The top's own power subtracts the partition's power, written into its goal, which must be
# the figure of the partition's run of the same build.
.PHONY: lp-power-formula
lp-power-formula:
	python3 scripts/check_power_formula.py --config signoff/palani_bp_lp.toml --figure top_own_power_mw \
	  --partition build/signoff/view_engine_lp/report.json

# each ECO'd level with the own checks and a whole sign-off run
.PHONY: eco-signoff
eco-signoff:
	$(MAKE) checks-view_engine_eco
	signoff run signoff/view_engine_eco.toml $(SIGNOFF_FLAGS)
	$(MAKE) checks-palani_bp_eco
	signoff run signoff/palani_bp_eco.toml $(SIGNOFF_FLAGS)

clean:
	rm -rf $(BUILD)

# the kit update, applied to a copy of the installed platform that the ECO reads as its
# PLATFORM_DIR. The copy is made again when the script or the update's settings change.
# Its path is absolute because the GDS merge resolves relative LEF paths elsewhere and then
# writes a layout without vias
.PHONY: kit
KIT_SOURCE := $(FLOW_HOME)/platforms/asap7
KIT_DIR := $(abspath build/kit/asap7_update)
KIT_CAPACITANCE := M1=1.10 M2=1.10 M3=1.10 M4=1.10 M5=1.10 M6=1.06 M7=1.06 signal=1.10 clock=1.10
kit: $(KIT_DIR)/KIT_UPDATE
build/kit/update.stamp: FORCE
	@mkdir -p $(@D)
	@{ sha256sum scripts/kit_update.py; echo '$(KIT_SOURCE) $(BANNED_CELLS) $(KIT_CAPACITANCE)'; } | sha256sum > $@.next
	@if cmp -s $@.next $@; then rm -f $@.next; else mv -f $@.next $@; fi
$(KIT_DIR)/KIT_UPDATE: build/kit/update.stamp
	@rm -rf $(KIT_DIR)
	python3 scripts/kit_update.py --source $(KIT_SOURCE) --output $(KIT_DIR) --banned '$(BANNED_CELLS)' \
	  --capacitance $(KIT_CAPACITANCE) --jobs $(THREADS)

# kit update ECO of each level
include flow/eco.mk

# functional ECO at the top's outputs, on the kit update's top
include flow/eco_rtl.mk
include flow/eco_outputs.mk
include flow/eco_floorplan.mk

# release 1.2
include flow/lp.mk
include flow/measure.mk

# hand-off views of both levels on both kits, each set in build/handoff/KIT/DESIGN with a
# manifest: GDS, DEF, LEF, netlist, Liberty at SS, TT and FF, SPEF and the SDC of each mode, as
# the configuration's sign-off reads it.
# The top after the functional ECO is in build/handoff/outputs, and takes the partition of
# build/handoff/updated
.PHONY: handoff
HANDOFF := build/handoff
handoff:
	$(MAKE) DESIGN=view_engine gds views report STAGE=8_final
	$(MAKE) DESIGN=palani_bp gds views report STAGE=8_final
	$(MAKE) DESIGN=palani_bp eco
	$(MAKE) eco-outputs
	python3 scripts/handoff.py --design view_engine --build build/view_engine --kit $(KIT_SOURCE) \
	  --signoff signoff/view_engine.toml --out $(HANDOFF)/installed/view_engine
	python3 scripts/handoff.py --design palani_bp --build build/palani_bp --kit $(KIT_SOURCE) \
	  --signoff signoff/palani_bp.toml --out $(HANDOFF)/installed/palani_bp
	python3 scripts/handoff.py --design view_engine --build build/eco/view_engine --kit $(KIT_DIR) \
	  --signoff signoff/view_engine_eco.toml --out $(HANDOFF)/updated/view_engine
	python3 scripts/handoff.py --design palani_bp --build build/eco/palani_bp --kit $(KIT_DIR) \
	  --signoff signoff/palani_bp_eco.toml --out $(HANDOFF)/updated/palani_bp
	python3 scripts/handoff.py --design palani_bp --build $(OUTPUTS_ECO_BUILD) --kit $(KIT_DIR) \
	  --signoff signoff/palani_bp_outputs_eco.toml --out $(HANDOFF)/outputs/palani_bp
	$(MAKE) lp-handoff
