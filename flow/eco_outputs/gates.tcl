# The output gates of the functional ECO, shared by the layout stage and the netlist that
# sign-off proves it against. Every scan_out bit is ANDed with scan_en, and vox_last with the
# synchronized core reset, ahead of the port's buffer where the layout has one.
set ::gate_prefix eco_outputs_
set ::core_reset_flop {u_core_reset.u_sync.q$_DFF_P_}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc is_buffer {inst} {
  return [regexp {^(BUF|HB)} [[$inst getMaster] getName]]
}

# signal nets that carry the same value as a net, through buffers and inverters, each with
# its polarity (0 for the value itself)
proc same_signal_nets {net {polarity 0}} {
  set found [dict create]
  set queue [list [list $net $polarity]]
  while {[llength $queue] > 0} {
    set queue [lassign $queue head]
    lassign $head net polarity
    if {[dict exists $found [$net getName]]} {
      continue
    }
    dict set found [$net getName] [list $net $polarity]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[is_buffer $inst]} {
        lappend queue [list [[$inst findITerm Y] getNet] $polarity]
      } elseif {[string match INV* $master]} {
        lappend queue [list [[$inst findITerm Y] getNet] [expr {1 - $polarity}]]
      }
    }
  }
  return [dict values $found]
}

# The net of the synchronized core reset that gates vox_valid, and its polarity (1 where it is
# the complement). vox_last is gated by the same net, so that both fall at the same edge.
proc vox_valid_reset {block} {
  set flop [$block findInst $::core_reset_flop]
  if {$flop eq "NULL" || [$flop findITerm QN] eq "NULL"} {
    error "no core reset synchronizer $::core_reset_flop with a QN output"
  }
  set reset [dict create]
  foreach entry [same_signal_nets [[$flop findITerm QN] getNet] 1] {
    lassign $entry net polarity
    dict set reset [$net getName] $polarity
  }
  set net [[$block findBTerm vox_valid] getNet]
  set driver [net_driver $net]
  while {$driver ne "" && [is_buffer [$driver getInst]]} {
    set net [[[$driver getInst] findITerm A] getNet]
    set driver [net_driver $net]
  }
  if {$driver eq ""} {
    error "vox_valid has no gate"
  }
  foreach iterm [[$driver getInst] getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [dict exists $reset [[$iterm getNet] getName]]} {
      return [list [$iterm getNet] [dict get $reset [[$iterm getNet] getName]]]
    }
  }
  error "the gate [[$driver getInst] getName] of vox_valid takes no net of the core reset"
}

proc scan_enable_nets {block} {
  set nets {}
  foreach entry [same_signal_nets [[$block findBTerm scan_en] getNet]] {
    lappend nets [lindex $entry 0]
  }
  return $nets
}

proc create_cell {block master name} {
  set cell [odb::dbInst_create $block [[ord::get_db] findMaster $master] $::gate_prefix$name]
  if {$cell eq "NULL"} {
    error "cannot create $::gate_prefix$name of $master"
  }
  return $cell
}

# The gate passes the value of net while the enable is high, or while it is low where the
# enable is a complement, and drives the load (an input pin or a port) on a net of its own. A
# complement enable takes a NOR2 gate with the value inverted ahead of it. Returns the new cells.
proc insert_gate {block name load net enable {complement 0}} {
  # a port keeps a net of its own name, and the net it leaves is renamed
  set output_name $::gate_prefix${name}_gated
  if {[string match *dbBTerm $load]} {
    set output_name [$net getName]
    $net rename $::gate_prefix${name}_data
  }
  set output [odb::dbNet_create $block $output_name]
  $load disconnect
  $load connect $output
  set cells {}
  if {$complement} {
    set inverter [create_cell $block INVx1_ASAP7_75t_R ${name}_inverter]
    set inverted [odb::dbNet_create $block $::gate_prefix${name}_inverted]
    [$inverter findITerm A] connect $net
    [$inverter findITerm Y] connect $inverted
    set gate [create_cell $block NOR2x1_ASAP7_75t_R $name]
    [$gate findITerm A] connect $inverted
    lappend cells $inverter
  } else {
    set gate [create_cell $block AND2x2_ASAP7_75t_R $name]
    [$gate findITerm A] connect $net
  }
  [$gate findITerm B] connect $enable
  [$gate findITerm Y] connect $output
  return [linsert $cells 0 $gate]
}
