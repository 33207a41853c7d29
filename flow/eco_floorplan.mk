# floorplan check of an ECO'd layout against the frozen layout it started from
.PHONY: eco-floorplan eco-floorplan-faults

ECO_FLOORPLAN_DEF ?= build/eco/$(DESIGN)/8_final.def
ECO_FLOORPLAN_FROZEN ?= build/$(DESIGN)/8_final.def
ECO_FLOORPLAN_REPORT ?= $(dir $(ECO_FLOORPLAN_DEF))reports/eco_floorplan.txt
ECO_FLOORPLAN_SCRIPT = $(if $(SYNTH_BLACKBOXES),scripts/check_top_floorplan.py,scripts/check_floorplan.py)

# The ECO'd layouts read the updated kit's copy and, at the top, the partition's ECO'd
# abstract. The frozen layout keeps the installed kit and the frozen abstract.
ECO_FLOORPLAN_FROZEN_LEFS = $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS)
ECO_FLOORPLAN_LEFS = $(subst $(PLATFORM_DIR)/,$(KIT_DIR)/,$(TECH_LEF) $(CELL_LEFS) \
  $(if $(SYNTH_BLACKBOXES),$(subst $(ENGINE_VIEWS)/,$(ECO_ENGINE)/views/,$(MACRO_LEFS)),$(MACRO_LEFS)))

ECO_FLOORPLAN_CHECK = python3 $(ECO_FLOORPLAN_SCRIPT) --def $(ECO_FLOORPLAN_DEF) --settings flow/$(DESIGN).mk \
  --lef $(ECO_FLOORPLAN_LEFS) --eco --frozen $(ECO_FLOORPLAN_FROZEN) --frozen-lef $(ECO_FLOORPLAN_FROZEN_LEFS)

# The layouts are not prerequisites, because a rule for the frozen one would rebuild it. A
# missing layout stops the check with exit 2.
eco-floorplan:
	@mkdir -p $(dir $(ECO_FLOORPLAN_REPORT))
	@$(ECO_FLOORPLAN_CHECK) > $(ECO_FLOORPLAN_REPORT) 2>&1; status=$$?; cat $(ECO_FLOORPLAN_REPORT); exit $$status

# planted faults in copies of the ECO'd layout, each of which the check must refuse
ECO_FLOORPLAN_FAULTS ?= build/eco_floorplan_faults/$(DESIGN)
eco-floorplan-faults:
	python3 tests/cases/eco_floorplan_faults.py --work $(ECO_FLOORPLAN_FAULTS) -- $(ECO_FLOORPLAN_CHECK)
