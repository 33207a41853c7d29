DESIGN := palani_bp
BUILD := build/$(DESIGN)
LOGS := $(BUILD)/logs
REPORTS := $(BUILD)/reports
VIEWS := $(BUILD)/views

# The top's stage scripts stand beside the common ones, and those that need nothing of the top's
# own pass straight on to them.
FLOW_SCRIPTS := flow/$(DESIGN)

export FLOW_HOME ?= /opt/orfs/flow
export PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7

# sources
# The partition is a black box here: only its module text is read, for its ports.
RTL_FILES = rtl/bp_pkg.sv $(filter-out rtl/bp_pkg.sv rtl/sram_256x32.sv $(wildcard rtl/engine_*.sv),\
  $(sort $(wildcard rtl/*.sv)))
FUNC_SDC := constraints/$(DESIGN).func.sdc
SHIFT_SDC := constraints/$(DESIGN).shift.sdc
export REPAIR_SDC := constraints/$(DESIGN).repair.sdc

# partition views
ENGINE_VIEWS ?= build/view_engine/views

# libraries
# Flops, clock gates and clock buffers are RVT, so only the RVT sequential library is read.
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
corner_libs = $(foreach vt,RVT LVT SLVT,$(foreach group,AO INVBUF OA SIMPLE,\
  $(firstword $(wildcard $(LIB_DIR)/asap7sc7p5t_$(group)_$(vt)_$(1)_nldm_2*.lib.gz)))) \
  $(LIB_DIR)/asap7sc7p5t_SEQ_RVT_$(1)_nldm_220123.lib
export LIBS_SS := $(call corner_libs,SS)
export LIBS_FF := $(call corner_libs,FF)
export LIBS_TT := $(call corner_libs,TT)
# Each corner reads the partition's own view of that corner, so hold at FF sees its fast
# clock-to-output. Synthesis reads the slow one.
SRAM_LIBS := $(LIB_DIR)/fakeram_256x64.lib $(LIB_DIR)/fakeram_256x128.lib
export MACRO_LIBS_SS := $(SRAM_LIBS) $(ENGINE_VIEWS)/view_engine_ss.lib
export MACRO_LIBS_FF := $(SRAM_LIBS) $(ENGINE_VIEWS)/view_engine_ff.lib
export MACRO_LIBS_TT := $(SRAM_LIBS) $(ENGINE_VIEWS)/view_engine_tt.lib
export MACRO_LIBS := $(MACRO_LIBS_SS)
export TECH_LEF := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
export CELL_LEFS := $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
export MACRO_LEFS := $(PLATFORM_DIR)/lef/fakeram_256x64.lef $(PLATFORM_DIR)/lef/fakeram_256x128.lef \
  $(ENGINE_VIEWS)/view_engine.lef

# DFFHQx4 has no scan twin, and scan flops, clock gates, latches and falling-edge flops
# are placed by hand or not at all. The strip has room to spare, so the top also leaves out
# every cell that the kit update bans: at synthesis that cost 6.3 um2 (0.2%) of cell area,
# and it leaves the update's ECO nothing to replace here.
export BANNED_CELLS := *xp33_* AOI333* OAI333*
export DONT_USE_CELLS := DFFHQx4_* DFFLQ* DFFASRHQN* SDF* ICG* DHLx* DLLx* $(BANNED_CELLS)
export SCAN_FLOP_PAIRS := DFFHQNx1_ASAP7_75t_R:SDFHx1_ASAP7_75t_R \
  DFFHQNx2_ASAP7_75t_R:SDFHx2_ASAP7_75t_R DFFHQNx3_ASAP7_75t_R:SDFHx3_ASAP7_75t_R

# synthesis
SYNTH_TOP := $(DESIGN)
SYNTH_BLACKBOXES := view_engine
SYNTH_FIGURES := leak_price 0.15

# placement
# Signals route on M2 to M7. M8 and M9 carry the supply mesh alone. The strip is about 8% full,
# and a low density spreads its logic: from 0.6 to 0.25 the worst slack rose by 27 ps and the
# static drop under the densest logic fell from 1.9% to 1.2%, for 2.6% more cell area.
export MIN_ROUTING_LAYER := M2
export MAX_ROUTING_LAYER := M7
export PLACE_DENSITY := 0.25
export MAX_FANOUT := 24

# clock tree
# The roots stand at the hub for clk_core and beside the ring node for clk_ring. Clock
# buffers are RVT like the flops, and trunks are estimated with M5's values.
export CLOCK_WIRE_LAYER := M5
export CTS_BUFFERS := BUFx4_ASAP7_75t_R BUFx6f_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12f_ASAP7_75t_R
export CTS_ROOT_BUFFER := BUFx16f_ASAP7_75t_R
export CTS_MAX_SKEW := 25
export CTS_MAX_SLEW := 50
export SRAM_CLOCK_PIN := clk
export SRAM_CLOCK_BUFFER := BUFx6f_ASAP7_75t_R

# timing repair after the tree, in ps
export SETUP_MARGIN := 15
export HOLD_MARGIN := 8

# routing
# Global route capacity is kept back on each layer. Detailed routing does not start while the
# worst setup slack at global route is below ROUTE_LEAST_SLACK. The bound is wide because the
# partitions' scan inputs are worst there, and global route prices their wires over the south
# partitions 100 to 150 ps slower than extraction does.
export ROUTING_ADJUSTMENTS := M2 0.5 M3 0.4 M4 0.2 M5 0.2 M6 0.1 M7 0.1
export ROUTE_LEAST_SLACK := -90

# fill
export TAP_CELL := TAPCELL_ASAP7_75t_R
export FILL_CELLS := $(foreach vt,R L SL,FILLER_ASAP7_75t_$(vt) FILLERxp5_ASAP7_75t_$(vt))

# GDS
# The partition's own GDS is merged in. The kit's SRAMs have no layout and stay empty cells.
export MACRO_GDS := build/view_engine/8_final.gds
NO_LAYOUT_MACROS := fakeram_* fakeram7_*

# static drop estimate
# each partition at the power of its own sign-off run on the workload (47.6 mW)
export ENGINE_POWER_MW := 48

# hand-off views
VIEW_CORNERS := ss ff tt

# equivalence of the placed netlist with the RTL
EQUIVALENCE_STAGE := 5_place
CLOCK_PORTS := clk_core clk_ring
RESET_PORTS := rst_core_n rst_ring_n
SCAN_HELD := scan_en
SCAN_OUTPUTS := scan_out

# floorplan and scan targets of the placed top, then the faulty layouts that the check must fail
FLOORPLAN_CHECK = python3 scripts/check_top_floorplan.py --def $(CHECK_DEF) \
  --settings flow/$(DESIGN).mk --lef $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS) \
  && python3 tests/cases/top_floorplan_faults.py

# flat timing
# Each u_engine_N is linked to the partition's final netlist and parasitics in place of its views.
export ENGINE_NETLIST := build/view_engine/8_final.v
export ENGINE_SPEF := build/view_engine/reports/8_final.func.spef
export FLAT_LIBS_SS := $(LIBS_SS) $(SRAM_LIBS) $(LIB_DIR)/fakeram7_256x32.lib
export FLAT_LIBS_FF := $(LIBS_FF) $(SRAM_LIBS) $(LIB_DIR)/fakeram7_256x32.lib
FLAT_TIMING_INPUTS := $(BUILD)/8_final.v $(VIEWS)/$(DESIGN)_ss.lib $(ENGINE_NETLIST) $(ENGINE_SPEF)

# picture
OPENROAD ?= openroad
PICTURE := doc/images/$(DESIGN)_placed.png
