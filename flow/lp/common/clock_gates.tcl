# clock network cells
# A clock passes buffers and inverters from A to Y and integrated clock gates from CLK to GCLK.
proc clock_cell_output {inst} {
  set master [[$inst getMaster] getName]
  if {[string match ICG* $master]} {
    return [$inst findITerm GCLK]
  }
  if {[regexp {^(BUF|HB|INV|CKINV)} $master]} {
    return [$inst findITerm Y]
  }
  return ""
}

proc clock_cell_input {inst} {
  $inst findITerm [expr {[is_clock_gate $inst] ? "CLK" : "A"}]
}

proc is_clock_gate {inst} {
  string match ICG* [[$inst getMaster] getName]
}

# sinks below a clock cell's output: register and macro clock pins, and the clock pins of
# gates further down, each taken as a sink and not walked through
proc clock_gate_sinks {inst} {
  set sinks {}
  set output [clock_cell_output $inst]
  if {$output eq "" || [$output getNet] eq "NULL"} {
    return $sinks
  }
  set pending [list [$output getNet]]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set load [$iterm getInst]
      set next [clock_cell_output $load]
      if {$next ne "" && ![is_clock_gate $load]} {
        if {[$next getNet] ne "NULL"} {
          lappend pending [$next getNet]
        }
      } else {
        lappend sinks $iterm
      }
    }
  }
  return $sinks
}

# gates in the order of their depth below the clock ports, deepest first, so that a gate
# behind another is placed before the centroid of the upper gate's sinks is taken
proc clock_gates_by_depth {block} {
  set gates {}
  foreach inst [$block getInsts] {
    if {![is_clock_gate $inst]} {
      continue
    }
    set depth 0
    set current $inst
    while {$depth < 64} {
      set driver ""
      set net [[clock_cell_input $current] getNet]
      if {$net eq "NULL"} {
        break
      }
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver [$iterm getInst]
        }
      }
      if {$driver eq "" || [clock_cell_output $driver] eq ""} {
        break
      }
      if {[is_clock_gate $driver]} {
        incr depth
      }
      set current $driver
    }
    lappend gates [list $depth [$inst getName] $inst]
  }
  return [lmap entry [lsort -integer -decreasing -index 0 [lsort -index 1 $gates]] {lindex $entry 2}]
}

# SRAM gates
# Release 1.2's SRAM wrappers clock each macro through a gate of its own, whose only sink is the
# macro's clock pin. Returns that pin's macro, or "" for a gate that clocks anything else.
proc gate_macro {gate} {
  set sinks [clock_gate_sinks $gate]
  if {[llength $sinks] != 1} {
    return ""
  }
  set inst [[lindex $sinks 0] getInst]
  return [expr {[[$inst getMaster] isBlock] ? $inst : ""}]
}

# a point 1 um in front of the macro's clock pin, on the side of the macro where the pin lies,
# in microns
proc beside_macro_pin {macro pin_name} {
  set dbu [[ord::get_db_block] getDefUnits]
  lassign [[$macro findITerm $pin_name] getAvgXY] found pin_x pin_y
  set box [$macro getBBox]
  set side [expr {$pin_x < ([$box xMin] + [$box xMax]) / 2 ? -1 : 1}]
  return [list [expr {double($pin_x) / $dbu + $side * 1.0}] [expr {double($pin_y) / $dbu}]]
}

# Each gate is moved to the centroid of the pins that it clocks, and the design is then
# legalised. An SRAM's gate goes in front of the macro's clock pin. Gates are never copied here, because a copied gate needs an equivalence proof of
# its own first. Returns {gate sinks distance_um} for each move.
proc place_clock_gates {} {
  set block [ord::get_db_block]
  set dbu [$block getDefUnits]
  set moves {}
  foreach gate [clock_gates_by_depth $block] {
    set sinks [clock_gate_sinks $gate]
    if {![llength $sinks]} {
      puts "clock gate [$gate getName] clocks nothing, left in place"
      continue
    }
    set sum_x 0.0
    set sum_y 0.0
    foreach iterm $sinks {
      lassign [$iterm getAvgXY] found x y
      if {!$found} {
        lassign [[$iterm getInst] getLocation] x y
      }
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
    }
    set master [$gate getMaster]
    set x [expr {round($sum_x / [llength $sinks] - [$master getWidth] / 2.0)}]
    set y [expr {round($sum_y / [llength $sinks] - [$master getHeight] / 2.0)}]
    set macro [gate_macro $gate]
    if {$macro ne ""} {
      lassign [beside_macro_pin $macro [[[lindex $sinks 0] getMTerm] getName]] x y
      set x [expr {round($x * $dbu - [$master getWidth] / 2.0)}]
      set y [expr {round($y * $dbu - [$master getHeight] / 2.0)}]
    }
    lassign [$gate getLocation] old_x old_y
    $gate setLocation $x $y
    $gate setPlacementStatus PLACED
    lappend moves [list $gate [llength $sinks] [expr {double(abs($x - $old_x) + abs($y - $old_y)) / $dbu}]]
  }
  detailed_placement

  foreach move $moves {
    lassign $move gate count distance
    lassign [$gate getLocation] x y
    puts [format "clock gate %s: %d sinks, moved %.1f um to %.2f %.2f um" [string map {\\ {}} [$gate getName]] \
      $count $distance [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
  }
  return $moves
}

# Sinks are split into clusters of at most size pins, by halving the set across its longer
# side in proportion to the clusters that each half will hold, so the clusters stay compact
# and even.
proc split_sinks {sinks size} {
  set count [llength $sinks]
  set clusters [expr {($count + $size - 1) / $size}]
  if {$clusters <= 1} {
    return [list $sinks]
  }
  set points {}
  set low_x ""
  foreach iterm $sinks {
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
      lassign [[$iterm getInst] getLocation] x y
    }
    lappend points [list $iterm $x $y]
    if {$low_x eq ""} {
      lassign [list $x $x $y $y] low_x high_x low_y high_y
    }
    set low_x [expr {min($low_x, $x)}]
    set high_x [expr {max($high_x, $x)}]
    set low_y [expr {min($low_y, $y)}]
    set high_y [expr {max($high_y, $y)}]
  }
  set axis [expr {$high_x - $low_x >= $high_y - $low_y ? 1 : 2}]
  set points [lsort -integer -index $axis $points]
  set first_clusters [expr {$clusters / 2}]
  set cut [expr {($count * $first_clusters + $clusters / 2) / $clusters}]
  set first [lmap point [lrange $points 0 [expr {$cut - 1}]] {lindex $point 0}]
  set second [lmap point [lrange $points $cut end] {lindex $point 0}]
  return [concat [split_sinks $first $size] [split_sinks $second $size]]
}

# worst slew at the pins that a clock cell drives, in the constraints' time unit
proc clock_cell_load_slew {inst} {
  set worst 0.0
  foreach iterm [[[clock_cell_output $inst] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
      set worst [expr {max($worst, [get_property $pin slew_max])}]
    }
  }
  return $worst
}

# One leaf buffer for each cluster of a gate's sinks, at the cluster's centroid, and one driver
# beside a gate that has more than one leaf. The tree builder put a root buffer and two more
# levels under every gate, with single-fanout buffers among them, and its balance then delayed
# the ungated registers to match. An SRAM's gate drives its macro's pin alone, with no leaf. A
# leaf takes the first of leaf_cells that holds the slew at its sinks within max_slew. Returns
# the new buffers.
proc build_gate_leaves {size leaf_cells driver_cell max_slew} {
  set block [ord::get_db_block]
  set dbu [$block getDefUnits]
  set leaves {}
  set drivers {}
  foreach gate [clock_gates_by_depth $block] {
    set sinks [clock_gate_sinks $gate]
    if {![llength $sinks] || [gate_macro $gate] ne ""} {
      continue
    }
    set clusters [split_sinks $sinks $size]
    foreach cluster $clusters {
      set sum_x 0.0
      set sum_y 0.0
      set pins {}
      foreach iterm $cluster {
        lassign [$iterm getAvgXY] found x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
        lappend pins [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
      }
      set location [list [expr {$sum_x / [llength $cluster] / $dbu}] [expr {$sum_y / [llength $cluster] / $dbu}]]
      lappend leaves [insert_buffer -buffer_cell [lindex $leaf_cells 0] -load_pins $pins -location $location \
        -buffer_name gate_leaf -net_name gate_leaf_clock]
    }
    if {[llength $clusters] > 1} {
      lassign [$gate getLocation] x y
      set location [list [expr {double($x + [[$gate getMaster] getWidth]) / $dbu}] [expr {double($y) / $dbu}]]
      lappend drivers [insert_buffer -buffer_cell $driver_cell -net [[[$gate findITerm GCLK] getNet] getName] \
        -location $location -buffer_name gate_driver -net_name gate_driver_clock]
    }
    puts [format "clock gate %s: %d sinks on %d leaves (%s)" [string map {\\ {}} [$gate getName]] [llength $sinks] \
      [llength $clusters] [join [lmap cluster $clusters {llength $cluster}] " "]]
  }
  detailed_placement

  # leaf sizes
  # the clocks are propagated here for the slews alone; the constraints are read again once
  # the tree is built
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
  set sizes [dict create]
  foreach leaf $leaves {
    set inst [$block findInst [get_full_name $leaf]]
    foreach cell [lrange $leaf_cells 1 end] {
      if {[clock_cell_load_slew $inst] <= $max_slew} {
        break
      }
      replace_cell $leaf $cell
      estimate_parasitics -placement
    }
    dict incr sizes [[$inst getMaster] getName]
    if {[clock_cell_load_slew $inst] > $max_slew} {
      puts [format "gate leaf %s: slew %.1f ps over %s" [$inst getName] [clock_cell_load_slew $inst] $max_slew]
    }
  }
  puts "gate leaves: [join [lmap {cell count} $sizes {format "%d %s" $count $cell}] {, }]"
  detailed_placement
  return [concat $drivers $leaves]
}

# Each SRAM's gate takes the first of gate_cells that holds the slew at its macro's clock pin
# within max_slew: the pin's 25 fF gave 386 ps of slew behind ICGx1, and a tree built before
# the gate was sized tapped the gate early by that delay. Needs the clocks propagated and the
# parasitics estimated.
proc size_sram_gates {gate_cells max_slew} {
  set block [ord::get_db_block]
  foreach gate [clock_gates_by_depth $block] {
    if {[gate_macro $gate] eq ""} {
      continue
    }
    set cell [get_cells [$gate getName]]
    foreach master $gate_cells {
      if {[clock_cell_load_slew $gate] <= $max_slew} {
        break
      }
      replace_cell $cell $master
      estimate_parasitics -placement
    }
    puts [format "SRAM gate %s: %s, slew %.1f ps at the macro" [string map {\\ {}} [$gate getName]] \
      [[$gate getMaster] getName] [clock_cell_load_slew $gate]]
  }
}
