set ::corners {ss ss_cap ff}
source $::env(FLOW_SCRIPTS)/setup.tcl
load_design 6_cts
file mkdir $::env(REPORTS)
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
read_sdc $::env(REPAIR_SDC)
define_corner_scenes
set_wire_parasitics $::env(CLOCK_WIRE_LAYER)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_dont_use $::env(DONT_USE_CELLS)
set_opt_config -keep_sizing_vt 1

# global route
foreach {layer adjustment} $::env(ROUTING_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_report_file $::env(REPORTS)/7_route.congestion.rpt -verbose

# timing at global route
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns

# repair at global route
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
detailed_placement
global_route -end_incremental
check_placement
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns
set worst [sta::time_sta_ui [sta::worst_slack_cmd max]]
if {$worst < $::env(ROUTE_LEAST_SLACK)} {
  error "worst setup slack at global route is $worst ps, below $::env(ROUTE_LEAST_SLACK) ps"
}

# antennas
# the kit's LEF has no antenna rules, so this finds nothing today
check_antennas -report_file $::env(REPORTS)/7_route.antenna.rpt

# detailed route
detailed_route -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
  -output_drc $::env(REPORTS)/7_route.drc.rpt -verbose 1

save_design 7_route
