# one corner a session: with several loaded, each view would take the slow clock-to-output
set ::corners [list $::env(VIEW_CORNER)]
set ::writing_views 1
set ::clock_tree_built 1
source $::env(FLOW_SCRIPTS)/setup.tcl
load_design 8_final
read_sdc $::env(FUNC_SDC)
file mkdir $::env(VIEWS)

# parasitics, handed off from the slow corner's session
if {$::env(VIEW_CORNER) eq "ss"} {
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  write_spef $::env(VIEWS)/$::env(DESIGN).spef
  read_spef $::env(VIEWS)/$::env(DESIGN).spef
} else {
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules -for_timing
}

write_timing_model -library_name $::env(DESIGN)_$::env(VIEW_CORNER) \
  $::env(VIEWS)/$::env(DESIGN)_$::env(VIEW_CORNER).lib

if {$::env(VIEW_CORNER) eq "ss"} {
  write_abstract_lef $::env(VIEWS)/$::env(DESIGN).lef

  # the handed-off constraints keep the outside drivers
  set ::writing_views 0
  read_sdc $::env(FUNC_SDC)
  write_sdc $::env(VIEWS)/$::env(DESIGN).func.sdc
}
