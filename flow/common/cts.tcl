set ::corners {ss ss_cap ff}
source $::env(FLOW_SCRIPTS)/setup.tcl
load_design 5_place
read_sdc $::env(FUNC_SDC)
define_corner_scenes
set_wire_parasitics $::env(CLOCK_WIRE_LAYER)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_dont_use $::env(DONT_USE_CELLS)
set_opt_config -keep_sizing_vt 1

# SRAM clock buffers
# the tree builder gives macros a tree of their own, which clocks them well before the flops
# around them. Each SRAM gets a buffer of its own beside its clock pin instead, and the tree
# takes that buffer as one more register sink and balances it with the rest. Hanging the
# SRAMs on the built tree loaded one branch with all eight and made its flops 50 ps late
set block [ord::get_db_block]
set dbu [$block getDefUnits]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [$inst getName]
  lassign [[$inst findITerm $::env(SRAM_CLOCK_PIN)] getAvgXY] found pin_x pin_y
  set box [$inst getBBox]
  set side [expr {$pin_x < ([$box xMin] + [$box xMax]) / 2 ? -1 : 1}]
  set location [list [expr {double($pin_x) / $dbu + $side * 1.0}] [expr {double($pin_y) / $dbu}]]
  set buffer [insert_buffer -buffer_cell $::env(SRAM_CLOCK_BUFFER) \
    -load_pins [get_pins $name/$::env(SRAM_CLOCK_PIN)] -location $location \
    -buffer_name sram_clock_buffer -net_name sram_clock]
  set_dont_touch $buffer
}
detailed_placement

# clock tree
clock_tree_synthesis -buf_list $::env(CTS_BUFFERS) -root_buf $::env(CTS_ROOT_BUFFER) \
  -max_skew $::env(CTS_MAX_SKEW) -max_slew $::env(CTS_MAX_SLEW) -no_inverters

# constraints again, with propagated clocks and the port budgets from the tree
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
read_sdc $::env(REPAIR_SDC)
estimate_parasitics -placement
report_clock_skew
report_clock_latency

# timing repair
# hold keeps a margin because flat timing of the top reads hold inside the partition a few
# picoseconds worse than the partition alone
repair_design
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
detailed_placement
check_placement

estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_clock_skew

save_design 6_cts
