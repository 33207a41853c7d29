set ::corners {ss ss_cap ff}
source $::env(FLOW_SCRIPTS)/setup.tcl
load_design 5_place
read_sdc $::env(FUNC_SDC)
define_corner_scenes
set_wire_parasitics $::env(CLOCK_WIRE_LAYER)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_dont_use $::env(DONT_USE_CELLS)
# Sizing may change threshold voltage from the tree on. The top holds under 6% SLVT after
# placement, and the clock's variation costs every path 30 to 40 ps there.
set_opt_config -keep_sizing_vt 0

# SRAM and partition clock pins off the tree
# The tree builder would give the SRAMs a macro tree of their own, clocked well before the flops
# around them. It balanced the partitions against their views' insertion delay, but from one
# placement to the next their registers came 60 ps before or after the top's. The SRAMs are hung
# on the register tree once it is built, and the partitions on the hub.
set block [ord::get_db_block]
set sram_clocks [dict create]
set engine_pins {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match fakeram_* $master]} {
    set pin [$inst findITerm $::env(SRAM_CLOCK_PIN)]
    dict set sram_clocks [$inst getName] [$pin getNet]
    $pin disconnect
  } elseif {$master eq "view_engine"} {
    set pin [$inst findITerm clk_core]
    lappend engine_pins $pin
    $pin disconnect
  }
}

# clk_core root at the hub
# clk_core enters at the south edge, and its root buffer stands at the west mouth of the
# horizontal channel, where the buses to the partitions start. The tree is built from there.
set engines {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "view_engine"} {
    lappend engines [$inst getBBox]
  }
}
set dbu [$block getDefUnits]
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
set hub [list [expr {double($west_x) / $dbu - 6.0}] [expr {($channel_low + $channel_high) / 2.0 / $dbu}]]
set hub_buffer [insert_buffer -buffer_cell $::env(CTS_ROOT_BUFFER) -net clk_core -location $hub \
  -buffer_name clk_core_hub -net_name clk_core_hub]
set_dont_touch $hub_buffer
puts [format "clk_core hub buffer at %.3f %.3f um" {*}$hub]
detailed_placement

# clock trees
clock_tree_synthesis -buf_list $::env(CTS_BUFFERS) -root_buf $::env(CTS_ROOT_BUFFER) \
  -max_skew $::env(CTS_MAX_SKEW) -max_slew $::env(CTS_MAX_SLEW) -no_inverters

# SRAM clock pins onto the register tree
# Each SRAM gets a buffer of its own beside its clock pin, driven from the net that feeds the
# leaf buffer nearest the pin. Its 25 fF on a leaf net would slow that leaf's flops.
foreach {name root} $sram_clocks {
  set nets [list $root]
  set leaves {}
  for {set index 0} {$index < [llength $nets]} {incr index} {
    foreach iterm [[lindex $nets $index] getITerms] {
      set master [[$iterm getInst] getMaster]
      if {![$iterm isInputSignal]} {
        continue
      } elseif {[string match BUF* [$master getName]]} {
        foreach output [[$iterm getInst] getITerms] {
          if {[$output isOutputSignal]} {
            lappend nets [$output getNet]
          }
        }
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
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        lassign [$iterm getAvgXY] found x y
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$best eq "" || $distance < $best_distance} {
          set best $iterm
          set best_distance $distance
        }
      }
    }
  }
  if {$best eq ""} {
    error "no leaf of the register tree below [$root getName] for $name"
  }
  foreach iterm [[$best getInst] getITerms] {
    if {[$iterm isInputSignal]} {
      set parent [$iterm getNet]
    }
  }
  $pin connect $parent

  # the buffer stands in front of the pin edge
  set box [$sram getBBox]
  set side [expr {$pin_x < ([$box xMin] + [$box xMax]) / 2 ? -1 : 1}]
  set location [list [expr {double($pin_x) / $dbu + $side * 1.0}] [expr {double($pin_y) / $dbu}]]
  insert_buffer -buffer_cell $::env(SRAM_CLOCK_BUFFER) -load_pins [get_pins $name/$::env(SRAM_CLOCK_PIN)] \
    -location $location -buffer_name sram_clock_buffer -net_name sram_clock
  puts [format "%s: clock beside %s, from %s" $name [[$best getInst] getName] [$parent getName]]
}

# partition clock pins onto the hub
# Each partition gets a driver at the hub and a repeater in the channel beside its clock pin.
proc driver_of {iterm} {
  foreach other [[$iterm getNet] getITerms] {
    if {[$other isOutputSignal]} {
      return [$other getInst]
    }
  }
}
set hub_net ""
foreach inst [$block getInsts] {
  if {[string match clk_core_hub* [$inst getName]] && [[$inst getMaster] getName] eq $::env(CTS_ROOT_BUFFER)} {
    set hub_net [[$inst findITerm Y] getNet]
  }
}
set repeaters [dict create]
foreach pin $engine_pins {
  set name [[$pin getInst] getName]
  lassign [$pin getAvgXY] found pin_x pin_y
  set beside [list [expr {double($pin_x) / $dbu}] [lindex $hub 1]]
  $pin connect $hub_net
  insert_buffer -buffer_cell $::env(SRAM_CLOCK_BUFFER) -load_pins [get_pins $name/clk_core] \
    -location $beside -buffer_name engine_clock -net_name engine_clock
  set repeater [driver_of $pin]
  insert_buffer -buffer_cell [lindex $::env(CTS_BUFFERS) end] -load_pins [get_pins [$repeater getName]/A] \
    -location [list [expr {[lindex $hub 0] + 2.0}] [lindex $hub 1]] -buffer_name engine_clock_root -net_name engine_clock_root
  dict set repeaters $name [list [$repeater getName] $beside]
}
detailed_placement

# constraints again, with propagated clocks and the port budgets from the tree
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
read_sdc $::env(REPAIR_SDC)
estimate_parasitics -placement

# partition clock offset
# Buffers are added in front of each partition's repeater until its registers, at its clock pin's
# arrival and its view's insertion delay, stand 40 ps before the mean arrival of the top's at SS.
# The scan outputs' paths inside the partitions are longer than those of the scan inputs, and set
# the offset. Straight from the hub the partitions came up to 80 ps early, and the scan outputs'
# paths were then padded for hold at FF until they missed setup at SS.
set view [lsearch -inline [corner_liberty ss] *view_engine*]
set file [open $view]
set text [read $file]
close $file
set insertion 0.0
foreach type {min_clock_tree_path max_clock_tree_path} {
  regexp [format {timing_type : %s;\s*cell_rise\(\w+\) \{\s*values\("([^"]+)"} $type] $text -> values
  set insertion [expr {$insertion + [lindex [split $values ,] 3] / 2.0}]
}
proc pin_arrival {pin} {
  with_output_to_variable text {report_arrival -scene ss -digits 3 [get_pins $pin]}
  regexp {\(clk_core \^\) r (\S+):(\S+)} $text -> early late
  return [expr {($early + $late) / 2.0}]
}
set target [expr {[mean_clock_arrival clk_core ss] - $insertion - 40.0}]
set delay_buffer [lindex $::env(CTS_BUFFERS) 0]
dict for {name branch} $repeaters {
  lassign $branch repeater beside
  for {set added 0} {$added < 10} {incr added} {
    set arrival [pin_arrival $name/clk_core]
    if {$arrival > $target - 10.0} {
      break
    }
    insert_buffer -buffer_cell $delay_buffer -load_pins [get_pins $repeater/A] \
      -location $beside -buffer_name engine_clock_delay -net_name engine_clock_delay
    estimate_parasitics -placement
  }
  puts [format "%s: clock pin at %.1f ps against %.1f ps, %d delay buffers" $name $arrival $target $added]
}
detailed_placement

# scan chains by clock tree
# Placement stitched the chains by location, before the tree put neighbours on leaves up to 107 ps
# apart, and hold repair then padded 2,585 such links with 5,862 delay cells. Links within one leaf
# needed none. Each chain of the top keeps its flops, its first and last flop and so its ports,
# and is stitched again in the order of the tree: leaf by leaf, and the leaves under one buffer
# before the next, so that each link shares as much of the clock path as it can.
proc next_in_chain {net} {
  set start [$net getName]
  set pending [list $net]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]]} {
        return end
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match SDF* $master] && [[$iterm getMTerm] getName] eq "SI"} {
        return $inst
      }
      if {[regexp {^(BUF|HB)} $master]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend pending [$output getNet]
          }
        }
      }
    }
  }
  error "scan chain broken after $start"
}

proc clock_parent {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^(BUF|INV|CKINV)} $master]} {
        return [[$inst findITerm A] getNet]
      }
      if {[string match ICG* $master]} {
        return [[$inst findITerm CLK] getNet]
      }
    }
  }
  return ""
}

# Each branch is taken up where it comes nearest the last flop placed, so that the jumps between
# branches stay short: by the distance to the branch's box, then to the centre of its flops.
proc tree_order {net position children leaf_flops extents} {
  set items {}
  if {[dict exists $leaf_flops $net]} {
    foreach inst [dict get $leaf_flops $net] {
      lassign [$inst getLocation] x y
      lappend items [list $inst $x $x $y $y $x $y]
    }
  }
  if {[dict exists $children $net]} {
    foreach child [dict get $children $net] {
      lassign [dict get $extents $child] low_x high_x low_y high_y sum_x sum_y count
      lappend items [list $child $low_x $high_x $low_y $high_y [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
    }
  }
  set ordered {}
  while {[llength $items]} {
    lassign $position x y
    set best 0
    set best_cost ""
    for {set index 0} {$index < [llength $items]} {incr index} {
      lassign [lindex $items $index] item low_x high_x low_y high_y centre_x centre_y
      set cost [list [expr {max($low_x - $x, 0, $x - $high_x) + max($low_y - $y, 0, $y - $high_y)}] \
        [expr {abs($centre_x - $x) + abs($centre_y - $y)}]]
      if {$best_cost eq "" || [lindex $cost 0] < [lindex $best_cost 0]
          || ([lindex $cost 0] == [lindex $best_cost 0] && [lindex $cost 1] < [lindex $best_cost 1])} {
        set best $index
        set best_cost $cost
      }
    }
    set item [lindex $items $best 0]
    set items [lreplace $items $best $best]
    if {[dict exists $extents $item]} {
      lassign [tree_order $item $position $children $leaf_flops $extents] branch position
      lappend ordered {*}$branch
    } else {
      lappend ordered $item
      set position [$item getLocation]
    }
  }
  return [list $ordered $position]
}

proc link_lengths {flops dbu} {
  set length 0
  set longest 0
  foreach from [lrange $flops 0 end-1] to [lrange $flops 1 end] {
    lassign [$from getLocation] from_x from_y
    lassign [$to getLocation] to_x to_y
    set link [expr {double(abs($to_x - $from_x) + abs($to_y - $from_y)) / $dbu}]
    set length [expr {$length + $link}]
    set longest [expr {max($longest, $link)}]
  }
  return [list $length $longest]
}

# Buffers that fed a scan input alone drive nothing once it moves, and go.
proc remove_unloaded {net} {
  if {[llength [$net getBTerms]]} {
    return 0
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return 0
    }
  }
  set removed 0
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
      return $removed
    }
    set input [[$inst findITerm A] getNet]
    odb::dbInst_destroy $inst
    incr removed [expr {1 + [remove_unloaded $input]}]
  }
  odb::dbNet_destroy $net
  return $removed
}

set scan_flop_count [llength [lsearch -all -glob [lmap inst [$block getInsts] {[$inst getMaster] getName}] SDF*]]
for {set chain 0} {$chain <= 4} {incr chain} {
  set flops {}
  set next [next_in_chain [[$block findBTerm "scan_in\[$chain\]"] getNet]]
  while {$next ne "end"} {
    lappend flops $next
    if {[llength $flops] > $scan_flop_count} {
      error "scan chain $chain does not reach scan_out\[$chain\]"
    }
    set next [next_in_chain [[$next findITerm QN] getNet]]
  }

  # the chain's part of the tree, with the box and the sum of its flops' places under each net
  set children [dict create]
  set leaf_flops [dict create]
  set extents [dict create]
  set roots {}
  foreach inst [lrange $flops 1 end-1] {
    lassign [$inst getLocation] x y
    set net [[$inst findITerm CLK] getNet]
    dict lappend leaf_flops $net $inst
    while {1} {
      if {[dict exists $extents $net]} {
        lassign [dict get $extents $net] low_x high_x low_y high_y sum_x sum_y count
        dict set extents $net [list [expr {min($low_x, $x)}] [expr {max($high_x, $x)}] [expr {min($low_y, $y)}] \
          [expr {max($high_y, $y)}] [expr {$sum_x + $x}] [expr {$sum_y + $y}] [expr {$count + 1}]]
      } else {
        dict set extents $net [list $x $x $y $y $x $y 1]
      }
      set parent [clock_parent $net]
      if {$parent eq "" || $parent eq "NULL"} {
        if {$net ni $roots} {
          lappend roots $net
        }
        break
      }
      if {![dict exists $children $parent] || $net ni [dict get $children $parent]} {
        dict lappend children $parent $net
      }
      set net $parent
    }
  }
  if {[llength $roots] != 1} {
    error "scan chain $chain: flops under [llength $roots] clock roots"
  }
  set first [lindex $flops 0]
  set last [lindex $flops end]
  lassign [tree_order [lindex $roots 0] [$first getLocation] $children $leaf_flops $extents] interior
  set ordered [list $first {*}$interior $last]
  if {[llength $ordered] != [llength $flops]} {
    error "scan chain $chain: [llength $ordered] flops ordered of [llength $flops]"
  }

  set freed {}
  set previous [[[lindex $ordered 0] findITerm QN] getNet]
  foreach inst [lrange $ordered 1 end] {
    set si [$inst findITerm SI]
    if {[$si getNet] ne $previous} {
      lappend freed [$si getNet]
      $si disconnect
      $si connect $previous
    }
    set previous [[$inst findITerm QN] getNet]
  }
  set removed 0
  foreach net [lsort -unique $freed] {
    incr removed [remove_unloaded $net]
  }
  lassign [link_lengths $flops $dbu] placed_length placed_longest
  lassign [link_lengths $ordered $dbu] length longest
  puts [format "scan chain %d: %d flops on %d clock leaves, %d links moved, %d buffers removed, links %.0f um (placed %.0f um), longest %.1f um (placed %.1f um)" \
    $chain [llength $flops] [dict size $leaf_flops] [llength $freed] $removed $length $placed_length $longest $placed_longest]
}

# port budgets from the final tree
read_sdc $::env(FUNC_SDC)
read_sdc $::env(REPAIR_SDC)
estimate_parasitics -placement
report_clock_skew
report_clock_latency

# timing repair
# setup at both slow corners, hold at FF with the partitions' fast views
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
