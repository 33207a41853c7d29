# scan flops and the pins of a link
proc is_scan_flop {inst} {
  string match SDF* [[$inst getMaster] getName]
}

# SDFH has only QN, so every flop inverts the shift data; a flop with Q shifts through Q
proc scan_output {inst} {
  foreach pin {QN Q} {
    set iterm [$inst findITerm $pin]
    if {$iterm ne "NULL" && $iterm ne ""} {
      return $iterm
    }
  }
  error "scan flop [$inst getName] has no output"
}

# Repair may put buffers or pairs of inverters on a link. Inverters count only in pairs.
proc scan_link_cell {inst} {
  set master [[$inst getMaster] getName]
  if {[regexp {^(BUF|HB)} $master]} {
    return buffer
  }
  if {[regexp {^INV} $master]} {
    return inverter
  }
  return ""
}

# the next flop of a chain from a net, through buffers and inverter pairs: a flop, end at the
# chain's scan_out port or at the top's scan_out gate of the chain (scan_out_gate_K), or a
# hardened block that the chain enters
proc next_in_chain {net port} {
  set start [$net getName]
  set pending [list [list $net 0]]
  set seen {}
  while {[llength $pending]} {
    lassign [lindex $pending 0] net inverted
    set pending [lrange $pending 1 end]
    if {"[$net getName] $inverted" in $seen} {
      continue
    }
    lappend seen "[$net getName] $inverted"
    if {!$inverted} {
      foreach bterm [$net getBTerms] {
        if {[$bterm getName] eq $port} {
          return end
        }
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[is_scan_flop $inst] && [[$iterm getMTerm] getName] eq "SI"} {
        if {!$inverted} {
          return $inst
        }
        continue
      }
      if {[[$inst getMaster] isBlock]} {
        if {!$inverted && [string match scan_in* [[$iterm getMTerm] getName]]} {
          return [list block $inst]
        }
        continue
      }
      set kind [scan_link_cell $inst]
      if {$kind eq ""} {
        if {!$inverted && [regexp {\[(\d+)\]$} $port -> index] && [$inst getName] eq "scan_out_gate_$index"} {
          return end
        }
        continue
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend pending [list [$output getNet] [expr {$kind eq "inverter" ? !$inverted : $inverted}]]
        }
      }
    }
  }
  error "scan chain broken after $start"
}

# the chains of the level as {index flops block}, from scan_in[k] to scan_out[k]; block names
# the hardened block that a chain enters, where the trace stops
proc scan_chains {} {
  set block [ord::get_db_block]
  set limit 0
  foreach inst [$block getInsts] {
    if {[is_scan_flop $inst]} {
      incr limit
    }
  }
  set chains {}
  foreach bterm [$block getBTerms] {
    if {![regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> index] || [$bterm getNet] eq "NULL"} {
      continue
    }
    set port "scan_out\[$index\]"
    set flops {}
    set entered ""
    set next [next_in_chain [$bterm getNet] $port]
    while {$next ne "end"} {
      if {[lindex $next 0] eq "block"} {
        set entered [[lindex $next 1] getName]
        break
      }
      lappend flops $next
      if {[llength $flops] > $limit} {
        error "scan chain $index does not reach $port"
      }
      set next [next_in_chain [[scan_output $next] getNet] $port]
    }
    lappend chains [list $index $flops $entered]
  }
  return [lsort -integer -index 0 $chains]
}

# the net that drives a clock net, through a buffer, inverter or clock gate, or empty at a root
proc clock_parent {net} {
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(BUF|HB|INV|CKINV)} $master]} {
      return [[$inst findITerm A] getNet]
    }
    if {[string match ICG* $master]} {
      return [[$inst findITerm CLK] getNet]
    }
  }
  return ""
}

# Flops in the order of the clock tree: leaf by leaf, and every branch whole before the next.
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

# total and longest link in microns, and links whose two flops hang on one leaf net
proc link_figures {flops dbu} {
  set length 0
  set longest 0
  set shared 0
  foreach from [lrange $flops 0 end-1] to [lrange $flops 1 end] {
    lassign [$from getLocation] from_x from_y
    lassign [$to getLocation] to_x to_y
    set link [expr {double(abs($to_x - $from_x) + abs($to_y - $from_y)) / $dbu}]
    set length [expr {$length + $link}]
    set longest [expr {max($longest, $link)}]
    if {[[$from findITerm CLK] getNet] eq [[$to findITerm CLK] getNet]} {
      incr shared
    }
  }
  return [list $length $longest $shared]
}

# Buffers and inverters that fed a scan input alone drive nothing once it moves, and go.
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
    if {[scan_link_cell $inst] eq ""} {
      return $removed
    }
    set input [[$inst findITerm A] getNet]
    odb::dbInst_destroy $inst
    incr removed [expr {1 + [remove_unloaded $input]}]
  }
  odb::dbNet_destroy $net
  return $removed
}

# Every chain keeps its flops, its first and its last flop and so its ports, and is stitched
# again in the order of the clock tree, so that each link shares as much of the clock path as
# it can. A chain must not end on a synchronizer's first stage (names that match
# first_stage_pattern): the last flop that is not one then takes the end. Returns
# {index flops leaves moved removed} for each chain.
proc restitch_scan_chains {first_stage_pattern} {
  set block [ord::get_db_block]
  set dbu [$block getDefUnits]
  set results {}
  foreach chain [scan_chains] {
    lassign $chain index flops entered
    if {$entered ne ""} {
      puts "scan chain $index: enters [string map {\\ {}} $entered], stitched as it stands"
      lappend results [list $index [llength $flops] 0 0 0]
      continue
    }
    if {[llength $flops] < 3} {
      lappend results [list $index [llength $flops] 0 0 0]
      continue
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

    # flops of several clocks, which a chain should not hold, are taken clock by clock
    set position [[lindex $flops 0] getLocation]
    set interior {}
    foreach root $roots {
      lassign [tree_order $root $position $children $leaf_flops $extents] branch position
      lappend interior {*}$branch
    }
    set ordered [list [lindex $flops 0] {*}$interior [lindex $flops end]]
    if {[llength $ordered] != [llength $flops]} {
      error "scan chain $index: [llength $ordered] flops ordered of [llength $flops]"
    }
    set tail [llength $ordered]
    while {[incr tail -1] > 0 && [string match $first_stage_pattern [[lindex $ordered $tail] getName]]} {}
    if {$tail <= 0} {
      error "scan chain $index holds only synchronizer stages"
    }
    set ordered [concat [lreplace $ordered $tail $tail] [list [lindex $ordered $tail]]]

    # links
    set freed {}
    set previous [[scan_output [lindex $ordered 0]] getNet]
    foreach inst [lrange $ordered 1 end] {
      set si [$inst findITerm SI]
      if {[$si getNet] ne $previous} {
        lappend freed [$si getNet]
        $si disconnect
        $si connect $previous
      }
      set previous [[scan_output $inst] getNet]
    }
    set port [$block findBTerm "scan_out\[$index\]"]
    if {[next_in_chain $previous "scan_out\[$index\]"] ne "end"} {
      set old [$port getNet]
      $port disconnect
      $port connect $previous
      lappend freed $old
    }
    set removed 0
    foreach net [lsort -unique $freed] {
      incr removed [remove_unloaded $net]
    }

    lassign [link_figures $flops $dbu] placed_length placed_longest placed_shared
    lassign [link_figures $ordered $dbu] length longest shared
    puts [format "scan chain %d: %d flops on %d clock leaves, %d links moved, %d buffers removed, links %.0f um (placed %.0f um), longest %.1f um (placed %.1f um), links within a leaf %d (placed %d)" \
      $index [llength $flops] [dict size $leaf_flops] [llength $freed] $removed $length $placed_length \
      $longest $placed_longest $shared $placed_shared]
    lappend results [list $index [llength $flops] [dict size $leaf_flops] [llength $freed] $removed]
  }
  return $results
}
