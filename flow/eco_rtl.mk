# patched copy of the RTL and testbench for the functional ECO at the top's outputs
ECO_RTL_DIR ?= build/eco_outputs/src
ECO_RTL_PATCH := eco/outputs.patch
ECO_RTL_SOURCES = $(wildcard rtl/*.sv tb/*.sv tb/*.f tb/*.rst tb/ram/*.sv)

.PHONY: eco-rtl
eco-rtl: $(ECO_RTL_DIR)/patched

$(ECO_RTL_DIR)/sources.stamp: FORCE
	$(call content_stamp,$(ECO_RTL_PATCH) $(ECO_RTL_SOURCES))

# the patch must apply exactly, since fuzz could land a hunk on the wrong line of the
# frozen sources
$(ECO_RTL_DIR)/patched: $(ECO_RTL_DIR)/sources.stamp
	@echo "eco-rtl: $(ECO_RTL_PATCH) on a copy of rtl/ and tb/ in $(ECO_RTL_DIR)"
	@rm -rf $@ $(ECO_RTL_DIR)/rtl $(ECO_RTL_DIR)/tb
	@cp -r rtl tb $(ECO_RTL_DIR)/
	@patch -s -d $(ECO_RTL_DIR) -p1 -F 0 -r - < $(ECO_RTL_PATCH)
	@touch $@

# Release 1.4's RTL: release 1.1's patched copy with the SRAM clock enables of 1.2, the register
# crossings' reset handling of 1.3 and the configuration sender's reset edge of 1.4 applied after it,
# in that order and under the same rules, in a folder of its own so that 1.0 and 1.1 read nothing of it
LP_RTL_DIR ?= build/lp_rtl/src
LP_RTL_PATCH := eco/sram_clock_enable.patch eco/register_crossings.patch eco/crossing_reset_edge.patch

.PHONY: lp-rtl
lp-rtl: $(LP_RTL_DIR)/patched

$(LP_RTL_DIR)/sources.stamp: FORCE
	$(call content_stamp,$(ECO_RTL_PATCH) $(LP_RTL_PATCH) $(ECO_RTL_SOURCES))

$(LP_RTL_DIR)/patched: $(LP_RTL_DIR)/sources.stamp
	@echo "lp-rtl: $(ECO_RTL_PATCH) and then $(LP_RTL_PATCH) on a copy of rtl/ and tb/ in $(LP_RTL_DIR)"
	@rm -rf $@ $(LP_RTL_DIR)/rtl $(LP_RTL_DIR)/tb
	@cp -r rtl tb $(LP_RTL_DIR)/
	@for patch in $(ECO_RTL_PATCH) $(LP_RTL_PATCH); do \
	  patch -s -d $(LP_RTL_DIR) -p1 -F 0 -r - < $$patch || exit 1; \
	done
	@touch $@
