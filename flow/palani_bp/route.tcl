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
# Sizing may change threshold voltage from the tree on. The top holds under 6% SLVT after
# placement, and the clock's variation costs every path 30 to 40 ps there.
set_opt_config -keep_sizing_vt 0

# global route
# M8 and M9 carry the supply mesh alone. The keep-out's M1 to M4 obstructions stand in the
# database from the floorplan, and the partitions' abstracts close M1 to M5 over them.
foreach {layer adjustment} $::env(ROUTING_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_report_file $::env(REPORTS)/7_route.congestion.rpt -verbose

estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns

# repair at global route
global_route -start_incremental

# The partitions' scan ports reach their pins over the south row on M7. Placement priced those
# wires at the average layer's values and strung up to five buffers along them, which cost the
# scan outputs 90 ps. All but the buffer at the port go, and repair buffers them again by their
# global routes where they need it.
set block [ord::get_db_block]
set strung {}
for {set chain 5} {$chain <= 20} {incr chain} {
  foreach port [list "scan_in\[$chain\]" "scan_out\[$chain\]"] {
    set net [[$block findBTerm $port] getNet]
    set previous ""
    set chain_buffers {}
    while {[llength [$net getITerms]] + [llength [$net getBTerms]] == 2} {
      set next ""
      foreach iterm [$net getITerms] {
        if {[$iterm getInst] ne $previous} {
          set next [$iterm getInst]
        }
      }
      if {![string match BUF* [[$next getMaster] getName]]} {
        break
      }
      lappend chain_buffers $next
      foreach iterm [$next getITerms] {
        if {[$iterm getSigType] eq "SIGNAL" && [$iterm getNet] ne $net} {
          set following [$iterm getNet]
        }
      }
      set previous $next
      set net $following
    }
    lappend strung {*}[lmap inst [lrange $chain_buffers 1 end] {$inst getName}]
  }
}
puts "scan port buffers taken out: [llength $strung]"
if {[llength $strung] > 0} {
  remove_buffers {*}$strung
}

# Slew and load are repaired only where the routes break a limit. A full repair_design here also
# buffered some 9,000 nets into or over the partitions and SRAMs for sharper edges, which no limit
# asks for, and that cost 25 to 40 ps of setup.
with_output_to_variable electrical {report_check_types -max_slew -max_capacitance -max_fanout -violators}
if {[regexp -all {VIOLATED} $electrical] > 0} {
  repair_design
}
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
# The kit's LEF has no antenna rules and the kit no diode cell, so any repair would use
# metal bridges alone. Today the check finds nothing.
if {[check_antennas -report_file $::env(REPORTS)/7_route.antenna.global.rpt] > 0} {
  repair_antennas -jumper_only
}

# detailed route
detailed_route -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
  -output_drc $::env(REPORTS)/7_route.drc.rpt -verbose 1
check_antennas -report_file $::env(REPORTS)/7_route.antenna.rpt

save_design 7_route
