GATESYN ?= gatesyn
LAYPNR ?= laypnr
EQCHECK ?= eqcheck
POPPY ?= poppy
THREADS ?= 4

# scan shift simulation, cell models without timing
SCAN_SIMULATOR ?= $(POPPY) sim --threads $(THREADS) -nospecify

# a higher price on leakage keeps SLVT cells to the latest paths
SYNTH_FIGURES ?= leak_price 0.15

run_logged = @echo "$(notdir $(2:.log=))"; $(1) > $(2) 2>&1 || { tail -n 40 $(2); echo "failed: see $(2)"; exit 1; }

# synthesis
$(BUILD)/1_synth.v: $(BUILD)/1_synth.stamp
	@mkdir -p $(LOGS) $(REPORTS)
	@rm -rf $(BUILD)/1_synth_stages
	$(call run_logged,env SYNTH_THREADS=$(THREADS) SYNTH_TOP='$(SYNTH_TOP)' \
	  SYNTH_FILES='$(RTL_FILES)' SYNTH_BLACKBOXES='$(SYNTH_BLACKBOXES)' \
	  SYNTH_LIBS='$(LIBS_SS)' SYNTH_MACRO_LIBS='$(MACRO_LIBS)' \
	  SYNTH_LEFS='$(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS)' \
	  SYNTH_DONT_USE='$(DONT_USE_CELLS)' SYNTH_FIGURES='$(SYNTH_FIGURES)' \
	  SYNTH_SDC='$(FUNC_SDC)' SYNTH_STAGES=$(BUILD)/1_synth_stages \
	  SYNTH_REPORTS=$(REPORTS) SYNTH_OUTPUT=$@ \
	  $(GATESYN) tools/synth.tcl,$(LOGS)/1_synth.log)

# layout stages and their reports
$(BUILD)/%.odb: $(BUILD)/%.stamp
	@mkdir -p $(LOGS)
	$(call run_logged,$(LAYPNR) -threads $(THREADS) -no_splash -exit $(FLOW_SCRIPTS)/$(SCRIPT_$*),$(LOGS)/$*.log)

$(REPORTS)/%.summary.txt: $(BUILD)/report.%.stamp
	@mkdir -p $(LOGS) $(REPORTS)
	$(call run_logged,env REPORT_STAGE=$(firstword $(subst ., ,$*)) REPORT_MODE=$(lastword $(subst ., ,$*)) \
	  $(LAYPNR) -threads $(THREADS) -no_splash -exit $(FLOW_SCRIPTS)/report.tcl,$(LOGS)/report.$*.log)

$(VIEWS)/$(DESIGN)_%.lib: $(BUILD)/views.stamp
	@mkdir -p $(LOGS) $(VIEWS)
	$(call run_logged,env VIEW_CORNER=$* $(LAYPNR) -threads $(THREADS) -no_splash -exit $(FLOW_SCRIPTS)/views.tcl,$(LOGS)/views.$*.log)

# equivalence of a netlist with the RTL: folder, netlist, synthesis stages and RTL files
equivalence_run = env GATESYN=$(GATESYN) EQCHECK=$(EQCHECK) THREADS=$(THREADS) \
  tools/equivalence.sh $(1) $(DESIGN) $(2) $(3) '$(4)' '$(LIBS_SS) $(MACRO_LIBS)' '$(CLOCK_PORTS)' \
  '$(SCAN_HELD)' '$(SCAN_OUTPUTS)' '$(RESET_PORTS)'

# equivalence of the placed netlist with the RTL
$(BUILD)/equivalence/pass: $(BUILD)/equivalence.stamp
	@mkdir -p $(LOGS)
	$(call run_logged,$(call equivalence_run,$(BUILD)/equivalence,$(BUILD)/$(EQUIVALENCE_STAGE).v,\
	  $(BUILD)/1_synth_stages,$(RTL_FILES)),$(LOGS)/equivalence.log)

# four-state simulation of the top's RTL from power-up
.PHONY: four-state
four-state:
	POPPY=$(POPPY) THREADS=$(THREADS) tools/four_state.sh

# the same run on the RTL and testbench with the functional ECO's patch at the top's outputs
.PHONY: four-state-outputs
four-state-outputs:
	POPPY=$(POPPY) THREADS=$(THREADS) FOUR_STATE_BUILD=$(ECO_RTL_DIR)/four_state \
	  tools/four_state.sh --patch $(ECO_RTL_PATCH)

# flat timing of the top with the partitions' own netlists and parasitics, each mode at SS for
# setup and FF for hold, one session each
.PHONY: flat-timing
flat-timing: $(FLAT_TIMING_INPUTS)
	$(if $(FLAT_TIMING_INPUTS),,$(error flat timing runs at the top: make DESIGN=palani_bp flat-timing))
	@mkdir -p $(LOGS)
	@failed=0; for mode in func shift; do for corner in ss ff; do \
	  env FLAT_MODE=$$mode FLAT_CORNER=$$corner $(LAYPNR) -threads $(THREADS) -no_splash -exit scripts/flat_timing.tcl \
	    > $(LOGS)/flat_timing.$$mode.$$corner.log 2>&1 || failed=1; \
	  grep -h -e '^flat ' -e 'Error' $(LOGS)/flat_timing.$$mode.$$corner.log; \
	done; done; exit $$failed

# the same run on the routed netlists of the top and the partition (FOUR_STATE_NETLISTS), with
# the kit's cell models
.PHONY: four-state-netlist
FOUR_STATE_NETLISTS ?= $(BUILD)/8_final.v $(ENGINE_NETLIST)
four-state-netlist:
	POPPY=$(POPPY) THREADS=$(THREADS) FOUR_STATE_BUILD=$(BUILD)/four_state \
	  tools/four_state.sh $(foreach netlist,$(FOUR_STATE_NETLISTS),--netlist $(netlist))
