source $::env(FLOW_SCRIPTS)/setup.tcl

read_verilog $::env(BUILD)/1_synth.v
link_design $::env(DESIGN)
read_sdc $::env(FUNC_SDC)

# outline, rows, tracks, SRAMs and pins of the earlier release
# The outline stays the one that the 52% start sized, whatever the new netlist's area.
read_def -floorplan_initialize $::env(FLOORPLAN_REFERENCE)
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    if {[$inst getPlacementStatus] eq "NONE"} {
      error "[$inst getName] has no place in $::env(FLOORPLAN_REFERENCE)"
    }
    $inst setPlacementStatus FIRM
  }
}
foreach bterm [$block getBTerms] {
  if {[llength [$bterm getBPins]] == 0} {
    error "pin [$bterm getName] has no place in $::env(FLOORPLAN_REFERENCE)"
  }
}

# taps
tapcell -tapcell_master $::env(TAP_CELL) -endcap_master $::env(TAP_CELL) \
  -distance $::env(TAP_DISTANCE) \
  -halo_width_x $::env(MACRO_HALO) -halo_width_y $::env(MACRO_HALO)

save_design 2_floorplan
