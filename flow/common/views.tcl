# one corner a session: with several loaded, each view would take the slow clock-to-output
set ::corners [list $::env(VIEW_CORNER)]
set ::writing_views 1
set ::clock_tree_built 1
source $::env(FLOW_SCRIPTS)/setup.tcl
load_design 8_final
read_sdc $::env(FUNC_SDC)
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules -for_timing

file mkdir $::env(VIEWS)
write_timing_model -library_name $::env(DESIGN)_$::env(VIEW_CORNER) \
  $::env(VIEWS)/$::env(DESIGN)_$::env(VIEW_CORNER).lib
if {$::env(VIEW_CORNER) eq "ss"} {
  write_abstract_lef $::env(VIEWS)/$::env(DESIGN).lef
}
