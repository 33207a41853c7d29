# release 1.2 partition, on top of flow/view_engine.mk
FLOW_SCRIPTS := flow/lp/view_engine
LP_SETTINGS := flow/lp/view_engine.mk flow/lp.mk flow/lp/common/setup.tcl

# release 1.2's RTL, whose SRAM wrapper clocks its macro through a clock gate (make lp-rtl)
RTL_FILES := $(patsubst rtl/sram_256x32.sv,build/lp_rtl/src/rtl/sram_256x32.sv,$(RTL_FILES))

# the kit update's banned cells are left out of synthesis and of every layout stage
export DONT_USE_CELLS := $(DONT_USE_CELLS) $(BANNED_CELLS)

# The outline, SRAMs and pins are read from release 1.0's floorplan, which 1.1 kept, with its
# cells and nets left out so that none of them matches a name of the new netlist.
FLOORPLAN_SOURCE := build/view_engine/2_floorplan.def
export FLOORPLAN_REFERENCE := $(BUILD)/floorplan_reference.def

# the routed picture stands beside release 1.1's
ROUTED_PICTURE := doc/images/view_engine_lp_routed.png

# Recovery keeps 60 ps of setup in the partition. Flat timing at the top read some of its adder
# paths up to 42 ps slower than the partition alone (in one copy a full adder's carry arc read
# 51.9 ps against 26.4), and flat functional setup is held at +15 ps or more.
export RECOVER_SETUP_MARGIN := 60
