set ::corners {ss ss_cap ff}
source $::env(FLOW_SCRIPTS)/setup.tcl
load_design 5_place
read_sdc $::env(FUNC_SDC)
define_corner_scenes
set_wire_parasitics $::env(CLOCK_WIRE_LAYER)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_dont_use $::env(DONT_USE_CELLS)
set_opt_config -keep_sizing_vt 0
source flow/lp/common/clock_gates.tcl
source flow/lp/common/restitch.tcl

set block [ord::get_db_block]
set dbu [$block getDefUnits]

proc microns {value} {
  return [expr {double($value) / $::dbu}]
}

proc pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

# SRAM gates and partition clock pins off the tree
# Each SRAM is clocked through a gate of its own (release 1.2's RTL), whose clock input goes
# back on the register tree once it is built, and the partitions go on the hub.
set sram_clocks [dict create]
set engine_pins {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match fakeram_* $master]} {
    set gate [driver_of [[$inst findITerm $::env(SRAM_CLOCK_PIN)] getNet]]
    if {$gate eq "" || ![is_clock_gate $gate] || [gate_macro $gate] ne $inst} {
      error "[$inst getName] is not clocked through a clock gate of its own"
    }
    dict set sram_clocks [$inst getName] [$gate getName]
    [clock_cell_input $gate] disconnect
  } elseif {$master eq "view_engine"} {
    set pin [$inst findITerm clk_core]
    lappend engine_pins $pin
    $pin disconnect
  }
}

# clock gates to the centroid of their registers
place_clock_gates
set gates {}
foreach inst [$block getInsts] {
  if {[is_clock_gate $inst] && [gate_macro $inst] eq ""} {
    lappend gates $inst
  }
}

# clk_core hub and root
# clk_core enters at the south edge. Its root buffer stands at the port and its hub buffer at
# the west mouth of the horizontal channel, where the buses to the partitions start.
set engines [lmap pin $engine_pins {[$pin getInst] getBBox}]
set middle_y [expr {[[$block getDieArea] yMax] / 2}]
set west_x [[lindex $engines 0] xMin]
set channel_low 0
set channel_high [[$block getDieArea] yMax]
foreach box $engines {
  set west_x [expr {min($west_x, [$box xMin])}]
  if {[$box yMax] < $middle_y} {
    set channel_low [expr {max($channel_low, [$box yMax])}]
  } else {
    set channel_high [expr {min($channel_high, [$box yMin])}]
  }
}
set hub [list [expr {[microns $west_x] - 6.0}] [microns [expr {($channel_low + $channel_high) / 2}]]]
set hub_buffer [insert_buffer -buffer_cell $::env(CTS_ROOT_BUFFER) -net clk_core -location $hub \
  -buffer_name clk_core_hub -net_name clk_core_hub]
set hub_name [get_full_name $hub_buffer]
set hub_net [[[$block findInst $hub_name] findITerm Y] getNet]

proc port_root {port} {
  lassign [[$::block findBTerm $port] getFirstPinLocation] found x y
  set die [$::block getDieArea]
  set x [expr {min(max($x, [$die xMin] + 2000), [$die xMax] - 2000)}]
  set y [expr {min(max($y, [$die yMin] + 2000), [$die yMax] - 2000)}]
  set root [insert_buffer -buffer_cell $::env(CTS_ROOT_BUFFER) -net $port -location [list [microns $x] [microns $y]] \
    -buffer_name ${port}_root -net_name ${port}_root]
  return [get_full_name $root]
}
set core_root [port_root clk_core]
set trunk {}

# trunk repeaters
# evenly along the line from the root to the hub, 60 um apart or less. The fast corner does not
# scale the trunk's wire delay down as it does the cells', so the port registers match release
# 1.1 at SS and FF together only with a trunk of short wires. At 40 and 100 um the stream
# port groups came out 5 to 7 ps further from 1.1 than at 60.
lassign [[$block findInst $core_root] getLocation] root_x root_y
set root_x [microns $root_x]
set root_y [microns $root_y]
set length [expr {abs([lindex $hub 0] - $root_x) + abs([lindex $hub 1] - $root_y)}]
set segments [expr {int(ceil($length / 60.0))}]
set load $hub_name
for {set index [expr {$segments - 1}]} {$index > 0} {incr index -1} {
  set share [expr {double($index) / $segments}]
  set location [list [expr {$root_x + $share * ([lindex $hub 0] - $root_x)}] [expr {$root_y + $share * ([lindex $hub 1] - $root_y)}]]
  set load [get_full_name [insert_buffer -buffer_cell [lindex $::env(CTS_BUFFERS) end] -load_pins [get_pins $load/A] \
    -location $location -buffer_name clk_core_trunk -net_name clk_core_trunk]]
  lappend trunk $load
}
puts [format "clk_core hub buffer %s at %.3f %.3f um, root %s" $hub_name {*}$hub $core_root]
detailed_placement

# clock trees
# Each gate's subtree is built first, from the gate, and the trees from the hub and from the
# ring's port then balance the gates by the delay behind them. Built in one run, the gated
# subtrees had 26 to 38 buffers at fanouts of 1 to 6 and set the latency of every register.
# The output FIFO's 16 gates each clock 129 registers that line every channel around the
# partitions, about 300 um across, and on those subtrees the builder takes SLVT buffers
# (about 450, some 40 uW of leakage at TT), which keep them within 330 ps of the hub.
# With the stock skew limit of 25 ps the hub's tree held the ungated registers about 30 ps
# later, through 40 more buffers, and took 17 more hold cells. At 80 ps they lie within 32 ps.
set gated_nets [lmap gate $gates {[[$gate findITerm GCLK] getNet] getName}]
set gate_buffers [concat [lrange $::env(CTS_BUFFERS) 1 end] $::env(CTS_ROOT_BUFFER)]
clock_tree_synthesis -clk_nets $gated_nets -buf_list $gate_buffers -root_buf $::env(CTS_ROOT_BUFFER) \
  -sink_clustering_size 24 -sink_clustering_max_diameter 80 -max_skew 80 -max_slew 70 \
  -no_inverters -no_gate_clones
clock_tree_synthesis -clk_nets [list [$hub_net getName] clk_ring] -buf_list $::env(CTS_BUFFERS) \
  -root_buf $::env(CTS_ROOT_BUFFER) -max_skew 80 -max_slew 60 -no_inverters -no_gate_clones

# SRAM gates onto the register tree
# Each SRAM's gate stands beside its clock pin, where release 1.1 had a buffer of the SRAM's
# own, and is driven from the net that feeds the leaf buffer nearest the pin, as that buffer was.
# The SRAM's 25 fF on a leaf net would slow that leaf's flops.
foreach {name gate_name} $sram_clocks {
  set nets [list $hub_net]
  set leaves {}
  for {set index 0} {$index < [llength $nets]} {incr index} {
    foreach iterm [[lindex $nets $index] getITerms] {
      set master [[$iterm getInst] getMaster]
      if {![$iterm isInputSignal]} {
        continue
      } elseif {[string match BUF* [$master getName]]} {
        lappend nets [[[$iterm getInst] findITerm Y] getNet]
      } elseif {[string match SDF* [$master getName]]} {
        lappend leaves [lindex $nets $index]
      }
    }
  }

  set sram [$block findInst $name]
  set pin [$sram findITerm $::env(SRAM_CLOCK_PIN)]
  lassign [$pin getAvgXY] found pin_x pin_y
  set best ""
  foreach net [lsort -unique $leaves] {
    set driver [driver_of $net]
    lassign [$driver getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $driver
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "no leaf of the register tree for $name"
  }
  set parent [[$best findITerm A] getNet]
  set gate [$block findInst $gate_name]
  [clock_cell_input $gate] connect $parent
  lassign [$gate getLocation] gate_x gate_y
  puts [format "%s: gate %s at %.2f %.2f um, clock beside %s, from %s" $name $gate_name [microns $gate_x] \
    [microns $gate_y] [$best getName] [$parent getName]]
}

# partition clock pins onto the hub
# Each partition gets a driver at the hub and a repeater in the channel beside its clock pin.
set repeaters [dict create]
foreach pin $engine_pins {
  set name [[$pin getInst] getName]
  lassign [$pin getAvgXY] found pin_x pin_y
  set beside [list [microns $pin_x] [lindex $hub 1]]
  $pin connect $hub_net
  set repeater [insert_buffer -buffer_cell $::env(SRAM_CLOCK_BUFFER) -load_pins [get_pins $name/clk_core] \
    -location $beside -buffer_name engine_clock -net_name engine_clock]
  set root [insert_buffer -buffer_cell $::env(CTS_ROOT_BUFFER) -load_pins [get_pins [get_full_name $repeater]/A] \
    -location [list [expr {[lindex $hub 0] + 2.0}] [lindex $hub 1]] -buffer_name engine_clock_root \
    -net_name engine_clock_root]
  dict set repeaters $name [list [get_full_name $repeater] $beside [get_full_name $root]]
}
detailed_placement

# constraints again, with propagated clocks and the port budgets from the tree
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
read_sdc $::env(REPAIR_SDC)
estimate_parasitics -placement

# SRAM gates sized for the slew at their macros
size_sram_gates {ICGx1_ASAP7_75t_R ICGx2_ASAP7_75t_R ICGx3_ASAP7_75t_R ICGx4_ASAP7_75t_R ICGx5_ASAP7_75t_R
  ICGx6p67DC_ASAP7_75t_R ICGx8DC_ASAP7_75t_R} $::env(CTS_MAX_SLEW)
detailed_placement

proc clock_arrival {pin scene} {
  with_output_to_variable text {report_arrival -scene $scene -digits 3 $pin}
  if {![regexp {\(\S+ \^\) r (\S+):(\S+)} $text -> early late]} {
    error "no rising clock arrival at [get_full_name $pin] in $scene"
  }
  return [expr {($early + $late) / 2.0}]
}

# port registers
# Inputs are followed forward to the first register and outputs back to the last, through
# logic, as the port clock report does. Each group holds release 1.1's mean latency in ps at SS
# and FF, routed and extracted (that report on its top), and how much later this stage's
# placement estimate reads the group than extraction after routing. 1.1's tree read 22 to 46 ps
# later. The figures here are from the routing of this stage at f06d62d on the 1.2 placement by
# the flow's route stage. Three routings of earlier states of the stage read the mean over all
# stream port registers 33, 43 and 53 ps earlier than estimated, so the routed clock can still
# come out about 10 ps off.
set port_groups {
  load_in   clk_core in  {load_valid load_last load_data[*]}  {498.7 270.7 73.1 62.3}
  load_out  clk_core out {load_ready}                         {500.1 271.2 77.4 63.3}
  voxel_in  clk_core in  {vox_ready}                          {520.8 285.6 42.4 37.7}
  voxel_out clk_core out {vox_valid vox_last vox_data[*]}     {521.3 285.8 41.0 36.7}
  ring_in   clk_ring in  {ring_in_valid ring_in_data[*]}      {184.7 96.3 4.9 3.6}
  ring_out  clk_ring out {ring_out_valid ring_out_data[*]}    {185.1 96.0 5.2 3.9}
}
set port_pins [dict create]
foreach {group clock direction ports release} $port_groups {
  if {$direction eq "in"} {
    set pins [get_fanout -from [get_ports $ports] -endpoints_only]
  } else {
    set pins [get_fanin -to [get_ports $ports] -startpoints_only]
  }
  set cells {}
  foreach pin $pins {
    if {![get_property $pin is_port] && [string match SDF* [get_property [get_lib_cells -of_objects \
        [get_cells -of_objects $pin]] name]]} {
      lappend cells [get_full_name [get_cells -of_objects $pin]]
    }
  }
  if {![llength $cells]} {
    error "no register behind $group"
  }
  dict set port_pins $group [lmap cell [lsort -unique $cells] {get_pins $cell/CLK}]
}

proc port_mean {group scene} {
  set times [lmap pin [dict get $::port_pins $group] {clock_arrival $pin $scene}]
  return [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
}

# The mean latency over all the port registers of a clock is held to release 1.1's: each
# group's routed mean as the estimate foretells it, weighted by its registers, less 1.1's
# weighted the same. Returns {ss ff}.
proc port_offsets {clock} {
  set count 0
  set sums {0.0 0.0}
  foreach {group group_clock direction ports release} $::port_groups {
    if {$group_clock eq $clock} {
      lassign $release routed_ss routed_ff late_ss late_ff
      set weight [llength [dict get $::port_pins $group]]
      set sums [list [expr {[lindex $sums 0] + $weight * ([port_mean $group ss] - $late_ss - $routed_ss)}] \
        [expr {[lindex $sums 1] + $weight * ([port_mean $group ff] - $late_ff - $routed_ff)}]]
      incr count $weight
    }
  }
  return [lmap sum $sums {expr {$sum / $count}}]
}

proc worst_offset {offsets} {
  return [tcl::mathfunc::max {*}[lmap offset $offsets {expr {abs($offset)}}]]
}

proc report_port_clocks {} {
  puts [format "%-10s %5s  %-11s  %-26s  %-26s" group regs "SS range" "SS mean, routed, 1.1" \
    "FF mean, routed, 1.1"]
  foreach {group clock direction ports release} $::port_groups {
    set fields {}
    foreach scene {ss ff} routed [lrange $release 0 1] late [lrange $release 2 3] {
      set mean [port_mean $group $scene]
      lappend fields [format "%6.1f %6.1f %6.1f (%+5.1f)" $mean [expr {$mean - $late}] $routed \
        [expr {$mean - $late - $routed}]]
    }
    set times [lmap pin [dict get $::port_pins $group] {clock_arrival $pin ss}]
    puts [format "%-10s %5d  %5.0f %5.0f  %-26s  %-26s" $group [llength [dict get $::port_pins $group]] \
      [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] {*}$fields]
  }
  foreach clock {clk_core clk_ring} {
    puts [format "%s port registers together: %+.1f ps at SS, %+.1f ps at FF from release 1.1, routed as the estimate foretells" \
      $clock {*}[port_offsets $clock]]
  }
}

# trunk delay
# The tree below the hub is shorter than release 1.1's, and the chip balances its own tree
# against the insertion at the ports. Delay cells go in ahead of the hub, on the trunk that
# every register shares, until the mean latency of the port registers is nearest 1.1's at both
# corners. The groups' own means spread by about 50 ps at SS, against 22 in 1.1, which the
# trunk cannot even out. The ring's go in ahead of its own root. Each step takes whichever of the cells
# comes nearest; the hold buffers have the smallest share of their delay left at FF.
set delay_cells {BUFx2_ASAP7_75t_R BUFx4_ASAP7_75t_R HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R
  HB4xp67_ASAP7_75t_R}
set ring_root [port_root clk_ring]
set trunk_heads [dict create clk_core $hub_name clk_ring $ring_root]

# a buffer out of its net: its loads go to its input net
proc remove_buffer {name} {
  set inst [$::block findInst $name]
  set input [[$inst findITerm A] getNet]
  set output [[$inst findITerm Y] getNet]
  foreach iterm [$output getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm disconnect
      $iterm connect $input
    }
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
}

# Earlier delay cells of the clock are taken out first, so that a second run can also shorten
# the trunk.
proc tune_trunk {clock} {
  set head [dict get $::trunk_heads $clock]
  while {[lsearch -exact $::trunk $head] >= 0} {
    set next [[[[$::block findInst $head] findITerm Y] getNet] getITerms]
    set next [lmap iterm $next {expr {[$iterm isInputSignal] ? [[$iterm getInst] getName] : [continue]}}]
    set ::trunk [lsearch -all -inline -not -exact $::trunk $head]
    remove_buffer $head
    set head [lsearch -inline -exact [concat $::trunk $::hub_name $::ring_root] [lindex $next 0]]
    if {$head eq ""} {
      error "trunk of $clock: no head after the delay cells"
    }
  }
  lassign [[$::block findInst $head] getLocation] x y
  set location [list [expr {[microns $x] - 2.0}] [microns $y]]
  set offsets [port_offsets $clock]
  while {1} {
    set best ""
    foreach cell $::delay_cells {
      begin_trial
      insert_buffer -buffer_cell $cell -load_pins [get_pins $head/A] -location $location \
        -buffer_name ${clock}_trunk_delay -net_name ${clock}_trunk_delay
      estimate_parasitics -placement
      set trial [port_offsets $clock]
      end_trial -undo
      if {[worst_offset $trial] < [worst_offset $offsets] && ($best eq "" || [worst_offset $trial] < $best_offset)} {
        set best $cell
        set best_offset [worst_offset $trial]
      }
    }
    if {$best eq ""} {
      break
    }
    set head [get_full_name [insert_buffer -buffer_cell $best -load_pins [get_pins $head/A] -location $location \
      -buffer_name ${clock}_trunk_delay -net_name ${clock}_trunk_delay]]
    lappend ::trunk $head
    estimate_parasitics -placement
    set offsets [port_offsets $clock]
  }
  dict set ::trunk_heads $clock $head
  estimate_parasitics -placement
  set cells [lmap name $::trunk {expr {[string match ${clock}_trunk_delay* $name] ? [[[$::block findInst $name] getMaster] getName] : [continue]}}]
  puts [format "%s trunk delay: %s, port registers' mean within %.1f ps of release 1.1, routed as the estimate foretells" \
    $clock [expr {[llength $cells] ? [join $cells {, }] : "none"}] [worst_offset $offsets]]
}
tune_trunk clk_core
tune_trunk clk_ring

# partition clock offset
# Each partition's driver at the hub takes its clock from the trunk ahead of the hub or from the
# hub's output, through up to ten delay buffers ahead of its repeater. The partition's own
# insertion delay is in its timing view.
read_sdc $::env(FUNC_SDC)
read_sdc $::env(REPAIR_SDC)
estimate_parasitics -placement

# The scan pins are left out: the repair constraints time their paths at the functional
# period, but they shift at 100 MHz, and the partition's scan_out arc of nearly 600 ps at SS
# would otherwise pick the earliest clock for every partition.
proc boundary_slack {engine} {
  set setup INF
  set hold INF
  foreach pin [get_pins -of_objects [get_cells $engine]] {
    if {[get_name $pin] ne "clk_core" && ![string match scan_* [get_name $pin]]} {
      set setup [expr {min($setup, [get_property $pin slack_max])}]
      set hold [expr {min($hold, [get_property $pin slack_min])}]
    }
  }
  return [list $setup $hold]
}

# Taps: the hub's output, and the trunk ahead of its delay cells and the hub. A driver that
# tapped a trunk repeater further up, standing beside it, came 10 to 50 ps worse for every
# partition, since the wire from there to the channel is longer, and at the hub on that net it
# slowed the trunk for every register.
set root_place [list [expr {[lindex $hub 0] + 2.0}] [lindex $hub 1]]
set taps [list [list $hub_net $root_place] \
  [list [[[$block findInst [dict get $trunk_heads clk_core]] findITerm A] getNet] $root_place]]

proc move_root {root net place} {
  set inst [$::block findInst $root]
  set input [$inst findITerm A]
  $input disconnect
  $input connect $net
  $inst setLocation [expr {round([lindex $place 0] * $::dbu)}] [expr {round([lindex $place 1] * $::dbu)}]
}

proc engine_choices {engine root repeater beside} {
  set choices {}
  foreach tap $::taps {
    move_root $root {*}$tap
    begin_trial
    for {set added 0} {$added <= 10} {incr added} {
      if {$added > 0} {
        insert_buffer -buffer_cell [lindex $::env(CTS_BUFFERS) 0] -load_pins [get_pins $repeater/A] -location $beside \
          -buffer_name engine_clock_delay -net_name engine_clock_delay
      }
      estimate_parasitics -placement
      lappend choices [list [[lindex $tap 0] getName] $added {*}[boundary_slack $engine] \
        [clock_arrival [get_pins $engine/clk_core] ss]]
    }
    end_trial -undo
  }
  move_root $root {*}[lindex $::taps 0]
  return $choices
}

# the partition's own insertion at SS, midway between its view's shortest and longest clock
# tree paths at the smallest slew
proc engine_insertion {} {
  set lib [lsearch -inline -glob $::env(MACRO_LIBS_SS) *view_engine_ss.lib]
  set file [open $lib]
  set text [read $file]
  close $file
  set values {}
  foreach type {min max} {
    set pattern [string map [list TYPE $type] {timing_type : TYPE_clock_tree_path;\s*cell_rise\(\w*\) \{\s*values\("([0-9.]+)}]
    if {![regexp $pattern $text -> value]} {
      error "no ${type}_clock_tree_path in $lib"
    }
    lappend values $value
  }
  return [expr {([lindex $values 0] + [lindex $values 1]) / 2.0}]
}

# The partition's registers are put at the mean of the top's registers: with them about 60 to
# 120 ps later, the mean over the whole hierarchy, from which the port budgets count, moved 50
# ps later than the top's alone, and flat timing missed the stream input paths by up to 25 ps.
# Of the choices whose boundary slack holds the floor in setup and hold, the one nearest that
# aim is kept, and without one the evenest.
set boundary_floor 30.0
set engine_target [expr {[mean_clock_arrival clk_core ss] - [engine_insertion]}]
puts [format "partition clock pins aimed at %.1f ps at SS (registers' mean less the partition's insertion of %.1f ps)" \
  $engine_target [engine_insertion]]
dict for {name branch} $repeaters {
  lassign $branch repeater beside root
  set choices [engine_choices $name $root $repeater $beside]
  set chosen ""
  foreach choice $choices {
    lassign $choice tap added setup hold arrival
    if {min($setup, $hold) >= $boundary_floor &&
        ($chosen eq "" || abs($arrival - $engine_target) < abs([lindex $chosen 4] - $engine_target))} {
      set chosen $choice
    }
  }
  if {$chosen eq ""} {
    set worst [lmap choice $choices {expr {min([lindex $choice 2], [lindex $choice 3])}}]
    set chosen [lindex $choices [lsearch -exact $worst [tcl::mathfunc::max {*}$worst]]]
  }
  lassign $chosen tap added setup hold
  foreach entry $taps {
    if {[[lindex $entry 0] getName] eq $tap} {
      move_root $root {*}$entry
    }
  }
  for {set count 0} {$count < $added} {incr count} {
    insert_buffer -buffer_cell [lindex $::env(CTS_BUFFERS) 0] -load_pins [get_pins $repeater/A] -location $beside \
      -buffer_name engine_clock_delay -net_name engine_clock_delay
  }
  estimate_parasitics -placement
  puts [format "%s: clock from %s with %d delay buffers, pin at %.1f ps at SS, boundary slack %.1f setup, %.1f hold" \
    $name $tap $added [clock_arrival [get_pins $name/clk_core] ss] $setup $hold]
  puts "$name choices (tap, delays, setup, hold, pin): [join [lmap choice $choices {format {%s %d %.0f %.0f %.0f} {*}$choice}] {; }]"
}
set_dont_touch [get_cells {engine_clock*}]

# The partitions' drivers load the trunk, so the trunk delay is set again.
tune_trunk clk_core
set_dont_touch [get_cells [concat $hub_name $core_root $ring_root $trunk]]
detailed_placement

# scan chains by clock tree
# Placement stitched the chains by location, before the tree put neighbours on different
# branches. The top's chains 0 to 4 end on the scan_out gates, where the shared trace stops.
# The scan_out gates of release 1.1 must still drive the ports afterwards.
set port_drivers [dict create]
foreach bterm [$block getBTerms] {
  if {[string match scan_out* [$bterm getName]] && [$bterm getNet] ne "NULL"} {
    dict set port_drivers [$bterm getName] [driver_of [$bterm getNet]]
  }
}
restitch_scan_chains *first_stage*
dict for {port driver} $port_drivers {
  if {[driver_of [[$block findBTerm $port] getNet]] ne $driver} {
    error "$port lost its driver [$driver getName] in the restitch"
  }
}

# port budgets from the final tree
read_sdc $::env(FUNC_SDC)
read_sdc $::env(REPAIR_SDC)
estimate_parasitics -placement

# timing repair
# setup at both slow corners, hold at FF with the partitions' fast views
repair_design
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
detailed_placement
check_placement
estimate_parasitics -placement

# figures
# clock cells by clock and part of the tree, and their cells
proc clock_cells {} {
  set cells [dict create]
  set masters [dict create]
  foreach port {clk_core clk_ring} {
    set pending [list [list [[$::block findBTerm $port] getNet] trunk]]
    while {[llength $pending]} {
      lassign [lindex $pending 0] net part
      set pending [lrange $pending 1 end]
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {![$iterm isInputSignal] || ![regexp {^(BUF|INV|HB|ICG)} $master]} {
          continue
        }
        set next $part
        if {[string match ICG* $master]} {
          lappend pending [list [[$inst findITerm GCLK] getNet] "gated subtrees"]
          continue
        }
        if {[$inst getName] eq $::hub_name} {
          set next "hub tree"
        } elseif {[string match engine_clock* [$inst getName]]} {
          set next partitions
        } elseif {$port eq "clk_ring" && $part eq "trunk" && [$inst getName] ni [list $::ring_root] &&
            ![string match clk_ring_trunk* [$inst getName]]} {
          set next "ring tree"
        }
        dict incr cells "$port $next"
        dict incr masters $master
        lappend pending [list [[$inst findITerm Y] getNet] $next]
      }
    }
  }
  dict for {part count} $cells {
    puts [format "clock buffers %-26s %4d" $part $count]
  }
  puts "clock buffers [tcl::mathop::+ {*}[dict values $cells]]: [join [lmap {master count} [lsort -stride 2 $masters] {format "%d %s" $count $master}] {, }]"
}

# clock sinks by group: the unit behind a gate, or the clock itself for ungated registers
proc clock_sinks {} {
  set groups [dict create]
  foreach port {clk_core clk_ring} {
    set pending [list [list [[$::block findBTerm $port] getNet] ""]]
    while {[llength $pending]} {
      lassign [lindex $pending 0] net gate
      set pending [lrange $pending 1 end]
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^(BUF|INV|HB)} $master]} {
          lappend pending [list [[$inst findITerm Y] getNet] $gate]
        } elseif {[string match ICG* $master]} {
          lappend pending [list [[$inst findITerm GCLK] getNet] [$inst getName]]
        } elseif {[string match fakeram* $master]} {
          dict lappend groups "$port SRAMs" [pin_name $iterm]
        } elseif {$master eq "view_engine"} {
          dict lappend groups "$port partition pins" [pin_name $iterm]
        } elseif {$gate eq ""} {
          dict lappend groups "$port ungated" [pin_name $iterm]
        } else {
          dict lappend groups "$port behind [lindex [split $gate .] 0] gates" [pin_name $iterm]
        }
      }
    }
  }
  return $groups
}

# insertion at each group's clock pins, from the port and from the hub's output, min mean max
proc report_insertion {} {
  set hub [dict create]
  foreach scene {ss ff} {
    dict set hub $scene [clock_arrival [get_pins $::hub_name/Y] $scene]
  }
  puts [format "%-32s %5s  %-17s  %-17s  %-17s  %-17s" group pins "SS from port" "SS from hub" "FF from port" \
    "FF from hub"]
  dict for {group pins} [clock_sinks] {
    set fields {}
    foreach scene {ss ff} {
      set times [lmap pin $pins {clock_arrival [get_pins $pin] $scene}]
      set low [tcl::mathfunc::min {*}$times]
      set high [tcl::mathfunc::max {*}$times]
      set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
      lappend fields [format "%5.0f %5.0f %5.0f" $low $mean $high]
      if {[string match clk_core* $group]} {
        set offset [dict get $hub $scene]
        lappend fields [format "%5.0f %5.0f %5.0f" [expr {$low - $offset}] [expr {$mean - $offset}] \
          [expr {$high - $offset}]]
      } else {
        lappend fields "    -     -     -"
      }
    }
    puts [format "%-32s %5d  %-17s  %-17s  %-17s  %-17s" $group [llength $pins] {*}$fields]
  }
}

clock_cells
report_insertion
report_port_clocks
source scripts/hold_cells.tcl
report_worst_slack -max
report_worst_slack -min
report_clock_skew

save_design 6_cts
