source $::env(FLOW_SCRIPTS)/setup.tcl
load_design 7_recover

# fill
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

save_design 8_final
write_verilog -remove_cells [concat $::env(TAP_CELL) $::env(FILL_CELLS)] $::env(BUILD)/8_final.v
