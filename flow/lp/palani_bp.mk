# release 1.2 top, on top of flow/palani_bp.mk
FLOW_SCRIPTS := flow/lp/palani_bp
# power recovery reads the input budgets of flat timing
export RECOVER_SDC := constraints/palani_bp.lp.recover.sdc
LP_SETTINGS := flow/lp/palani_bp.mk flow/lp.mk flow/lp/common/setup.tcl $(RECOVER_SDC)

# release 1.3's RTL (make lp-rtl): the functional change of release 1.1 at the outputs, SRAM
# wrappers that clock their macros through clock gates, and the register crossings' handshakes
LP_RTL_CHANGED := rtl/vox_egress.sv rtl/sram_256x64.sv rtl/sram_256x128.sv \
  rtl/handshake_sender.sv rtl/handshake_receiver.sv rtl/ring_sync.sv
RTL_FILES := $(foreach file,$(RTL_FILES),$(if $(filter $(file),$(LP_RTL_CHANGED)),build/lp_rtl/src/$(file),$(file)))

# The pins are read from release 1.0's floorplan, which 1.1 kept.
PIN_SOURCE := build/palani_bp/2_floorplan.def
export PIN_REFERENCE := $(BUILD)/pin_reference.tcl

# the routed picture stands beside release 1.1's
ROUTED_PICTURE := doc/images/palani_bp_lp_routed.png

# layout repair gives scan_en's setup paths the shift budget, and shift mode times scan_en
export REPAIR_SDC := constraints/palani_bp.lp.repair.sdc
SHIFT_SDC := constraints/palani_bp.lp.shift.sdc
