# release 1.2 top, on top of flow/palani_bp.mk
FLOW_SCRIPTS := flow/lp/palani_bp
LP_SETTINGS := flow/lp/palani_bp.mk flow/lp.mk flow/lp/common/setup.tcl

# the functional change of release 1.1 at the outputs
RTL_FILES := $(patsubst rtl/vox_egress.sv,build/eco_outputs/src/rtl/vox_egress.sv,$(RTL_FILES))

# The pins are read from release 1.0's floorplan, which 1.1 kept.
PIN_SOURCE := build/palani_bp/2_floorplan.def
export PIN_REFERENCE := $(BUILD)/pin_reference.tcl

# the routed picture stands beside release 1.1's
ROUTED_PICTURE := doc/images/palani_bp_lp_routed.png

# layout repair leaves out the setup paths into the scan_out gates
export REPAIR_SDC := constraints/palani_bp.lp.repair.sdc
