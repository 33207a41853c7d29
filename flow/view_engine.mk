DESIGN := view_engine
BUILD := build/$(DESIGN)
LOGS := $(BUILD)/logs
REPORTS := $(BUILD)/reports
VIEWS := $(BUILD)/views

export FLOW_HOME ?= /opt/orfs/flow
export PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7

# sources
RTL_FILES = rtl/bp_pkg.sv rtl/clock_gate.sv rtl/sram_256x32.sv \
  $(sort $(wildcard rtl/engine_*.sv)) rtl/view_engine.sv
FUNC_SDC := constraints/$(DESIGN).func.sdc
SHIFT_SDC := constraints/$(DESIGN).shift.sdc
export REPAIR_SDC := constraints/$(DESIGN).repair.sdc

# libraries
# flops, clock gates and clock buffers are RVT, so only the RVT sequential library is read
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
corner_libs = $(foreach vt,RVT LVT SLVT,$(foreach group,AO INVBUF OA SIMPLE,\
  $(firstword $(wildcard $(LIB_DIR)/asap7sc7p5t_$(group)_$(vt)_$(1)_nldm_2*.lib.gz)))) \
  $(LIB_DIR)/asap7sc7p5t_SEQ_RVT_$(1)_nldm_220123.lib
export LIBS_SS := $(call corner_libs,SS)
export LIBS_FF := $(call corner_libs,FF)
export LIBS_TT := $(call corner_libs,TT)
export MACRO_LIBS := $(LIB_DIR)/fakeram7_256x32.lib
# the same list at each corner, named here so that a make called from the top's settings does
# not inherit the top's lists, which hold the top's SRAMs and no fakeram7_256x32
export MACRO_LIBS_SS := $(MACRO_LIBS)
export MACRO_LIBS_FF := $(MACRO_LIBS)
export MACRO_LIBS_TT := $(MACRO_LIBS)
# no hardened block with a layout: the SRAMs have none (NO_LAYOUT_MACROS)
export MACRO_GDS :=
export TECH_LEF := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
export CELL_LEFS := $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
export MACRO_LEFS := $(PLATFORM_DIR)/lef/fakeram7_256x32.lef

# DFFHQx4 has no scan twin. Scan flops come from the scan swap and clock gates from the
# RTL, and the design has no latches or falling-edge flops
export DONT_USE_CELLS := DFFHQx4_* DFFLQ* DFFASRHQN* SDF* ICG* DHLx* DLLx*
export SCAN_FLOP_PAIRS := DFFHQNx1_ASAP7_75t_R:SDFHx1_ASAP7_75t_R \
  DFFHQNx2_ASAP7_75t_R:SDFHx2_ASAP7_75t_R DFFHQNx3_ASAP7_75t_R:SDFHx3_ASAP7_75t_R
export BANNED_CELLS := *xp33_* AOI333* OAI333*

# synthesis
SYNTH_TOP := $(DESIGN)
SYNTH_BLACKBOXES :=

# floorplan
export CORE_UTILIZATION := 52
export ASPECT_RATIO := 1.4
export CORE_MARGIN := 1.08
export MACRO_HALO := 0.54
export TAP_CELL := TAPCELL_ASAP7_75t_R
export TAP_DISTANCE := 25
export PIN_LAYER := M3
export PIN_PITCH := 0.144
export PIN_GROUPS := ld_* pos_* con_* scan_* {rst_n clk_core}

# power grid
# at 5.4 um the channels between SRAMs held one strap pair each, and the cells at their
# far side dropped 0.7% of VDD, over the partition's 0.5% share
export STRAP_PITCH := 2.7
# The straps are the supply pins that the top's analysis feeds. It sinks the partition's whole
# current at the middle of each pin, so the straps carry it half the height. At 0.12 um they
# held four fifths of the top's drop, and at 0.312 um the top's VDD drop fell from 1.72% to
# 1.14% in the project's own study, for 7 ps of setup here.
export STRAP_WIDTH := 0.312

# placement
export MIN_ROUTING_LAYER := M2
export MAX_ROUTING_LAYER := M5
export PLACE_DENSITY := 0.62
export MAX_FANOUT := 24
export SCAN_CHAINS := 4
export SYNCHRONIZER_FIRST_STAGE := *first_stage*
export PORT_BUFFER := BUFx4_ASAP7_75t_R

# clock tree
# trunks are routed on M5 and estimated with its values. Clock buffers are RVT, like the flops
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
# global route capacity kept back on each layer, most on the crowded lower ones. Detailed
# routing does not start while the worst setup slack at global route is below ROUTE_LEAST_SLACK
export ROUTING_ADJUSTMENTS := M2 0.5 M3 0.4 M4 0.2 M5 0.2
export ROUTE_LEAST_SLACK := -25

# fill
export FILL_CELLS := $(foreach vt,R L SL,FILLER_ASAP7_75t_$(vt) FILLERxp5_ASAP7_75t_$(vt))

# views for the top level
VIEW_CORNERS := ss ff tt

# equivalence of the placed netlist with the RTL
EQUIVALENCE_STAGE := 5_place
CLOCK_PORTS := clk_core
SCAN_HELD := scan_en
SCAN_OUTPUTS := scan_out

# picture
OPENROAD ?= openroad
PICTURE := doc/images/$(DESIGN)_placed.png
