set ::corners {ss ss_cap ff}
source $::env(FLOW_SCRIPTS)/setup.tcl
source [file join [file dirname [info script]] replacements.tcl]
read_db $::env(ECO_START)
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
read_sdc $::env(REPAIR_SDC)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_dont_use [concat $::env(DONT_USE_CELLS) $::env(BANNED_CELLS)]
# sizing may change threshold voltage, which the SLVT share has ample room for
set_opt_config -keep_sizing_vt 0
foreach {layer adjustment} $::env(ROUTING_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}
file mkdir $::env(REPORTS)

set block [ord::get_db_block]

# master, place and connections of every cell, to find what a round changed
proc cell_state {} {
  set state [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    set pins {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      lappend pins [[$iterm getMTerm] getName] [expr {$net eq "NULL" ? "" : [$net getName]}]
    }
    dict set state [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] $pins]
  }
  return $state
}

proc changed_cells {before} {
  set changed {}
  dict for {name state} [cell_state] {
    if {![dict exists $before $name] || [dict get $before $name] ne $state} {
      lappend changed $name
    }
  }
  return $changed
}

# signal nets of the changed cells, and those that removed cells left
proc changed_nets {before changed} {
  set block [ord::get_db_block]
  set nets [dict create]
  foreach name $changed {
    foreach iterm [[$block findInst $name] getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
        dict set nets [$net getName] $net
      }
    }
  }
  dict for {name state} $before {
    if {[$block findInst $name] ne "NULL"} {
      continue
    }
    foreach {pin net_name} [lindex $state 3] {
      set net [$block findNet $net_name]
      if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
        dict set nets $net_name $net
      }
    }
  }
  return [dict values $nets]
}

# legalization moves the changed cells alone
proc legalize {changed} {
  set block [ord::get_db_block]
  set free [dict create]
  foreach name $changed {
    dict set free $name 1
  }
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $free [$inst getName]]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}

# Routes the nets whose wires were taken out. An ECO's detailed route can stop on a pin
# without an access point (DRT-1231), on a net that the ECO did not touch, and can leave end
# of line violations where a changed cell now abuts an unchanged flop. The changed cells
# beside each violation are legalized again with a site of room on either side, and their
# nets and those that the violations name are routed again.
proc route_changes {changed} {
  set block [ord::get_db_block]
  set dbu [$block getDefUnits]
  set drc $::env(REPORTS)/eco.drc.rpt
  set options [list -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
    -top_routing_layer $::env(MAX_ROUTING_LAYER) -output_drc $drc -verbose 1]
  for {set attempt 1} {1} {incr attempt} {
    set failed [catch {detailed_route {*}$options} message]
    if {$failed && ![string match *DRT-1231* $message]} {
      error $message
    }
    set nets [dict create]
    set boxes {}
    if {$failed} {
      foreach word [split $message " \t\n()\[\],'\""] {
        set iterm [$block findITerm $word]
        if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
          dict set nets [[$iterm getNet] getName] [$iterm getNet]
        }
      }
    } else {
      set file [open $drc]
      set text [read $file]
      close $file
      foreach {- name} [regexp -all -inline {net:(\S+)} $text] {
        set net [$block findNet [string map {\\ ""} $name]]
        if {$net ne "NULL"} {
          dict set nets [$net getName] $net
        }
      }
      foreach {- x1 y1 x2 y2} [regexp -all -inline {bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\)} $text] {
        lappend boxes [lmap value [list $x1 $y1 $x2 $y2] {expr {round($value * $dbu)}}]
      }
    }
    if {!$failed && [llength $boxes] == 0} {
      return
    }
    if {[dict size $nets] == 0 || $attempt == 4} {
      error "detailed route of the ECO does not close after $attempt attempts: [expr {$failed ? $message : "see $drc"}]"
    }

    set reach [expr {$dbu / 2}]
    set movers {}
    foreach name $changed {
      set inst [$block findInst $name]
      if {$inst eq "NULL"} {
        continue
      }
      set box [$inst getBBox]
      foreach violation $boxes {
        lassign $violation x1 y1 x2 y2
        if {[$box xMin] < $x2 + $reach && [$box xMax] > $x1 - $reach && [$box yMin] < $y2 + $reach && [$box yMax] > $y1 - $reach} {
          lappend movers $name
          break
        }
      }
    }
    puts "route attempt $attempt: [llength $boxes] violations, [llength $movers] changed cells beside them"
    global_route -start_incremental
    if {[llength $movers] > 0} {
      set cells [get_cells $movers]
      set_placement_padding -instances $cells -left 1 -right 1
      legalize $movers
      set_placement_padding -instances $cells -left 0 -right 0
      foreach name $movers {
        foreach iterm [[$block findInst $name] getITerms] {
          set net [$iterm getNet]
          if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
            dict set nets [$net getName] $net
          }
        }
      }
    }
    dict for {name net} $nets {
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
    global_route -end_incremental
  }
}

# signal nets with two pins or more and no detailed wires
proc unrouted_nets {} {
  set nets {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    set terms [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
    if {$terms >= 2 && [$net getWire] eq "NULL"} {
      lappend nets $net
    }
  }
  return $nets
}

proc reroute {before changed {extra {}}} {
  set nets [changed_nets $before $changed]
  set names [lmap net $nets {$net getName}]
  foreach net $extra {
    if {[$net getName] ni $names} {
      lappend nets $net
    }
  }
  foreach net $nets {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  puts "nets routed again: [llength $nets]"
  global_route -end_incremental
  route_changes $changed
}

# The top's wiring over the partition's copies, as routing obstructions while the ECO routes
# (flow/eco/keepout.tcl). They are taken out before the database is written, so that neither
# the layout nor the abstract holds them.
set keepout {}
if {[info exists ::env(ECO_KEEPOUT)] && $::env(ECO_KEEPOUT) ne ""} {
  set file [open $::env(ECO_KEEPOUT)]
  set tech [ord::get_db_tech]
  foreach line [split [string trim [read $file]] "\n"] {
    lassign $line name x0 y0 x1 y1
    set layer [$tech findLayer $name]
    if {$layer eq "NULL" || ![string is integer -strict $y1]} {
      error "ECO_KEEPOUT: cannot read '$line'"
    }
    lappend keepout [odb::dbObstruction_create $block $layer $x0 $y0 $x1 $y1]
  }
  close $file
  if {[llength $keepout] == 0} {
    error "ECO_KEEPOUT $::env(ECO_KEEPOUT) holds no shapes"
  }
  puts "routing obstructions from the top's wiring over the partition: [llength $keepout]"
}

remove_fillers
set start [cell_state]

# banned cells
global_route -start_incremental
replace_banned $block $::env(REPORTS)/eco.replaced.txt
global_connect

# The frozen database holds the partitions' frozen abstracts, which the router would keep
# routing around. Each partition takes its ECO'd abstract, read into a library of its own.
if {[info exists ::env(ECO_ABSTRACTS)] && $::env(ECO_ABSTRACTS) ne ""} {
  foreach lef $::env(ECO_ABSTRACTS) {
    set name [file rootname [file tail $lef]]_eco
    set copy $::env(BUILD)/$name.lef
    file copy -force $lef $copy
    read_lef -library $copy
    set lib [[ord::get_db] findLib $name]
    if {$lib eq "NULL"} {
      error "the abstract $lef gave no library $name"
    }
    foreach master [$lib getMasters] {
      set swapped 0
      foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq [$master getName] && [$inst getMaster] ne $master} {
          if {![$inst swapMaster $master]} {
            error "[$inst getName] does not take the abstract $lef"
          }
          incr swapped
        }
      }
      if {$swapped == 0} {
        error "no instance of [$master getName] takes the abstract $lef"
      }
      puts "$swapped instances of [$master getName] take the ECO'd abstract $lef"
    }
  }
}

# nets of the top that pass within spacing of obstructions that the partitions' ECO'd abstracts
# hold and their frozen ones did not (scripts/partition_conflicts.py). The top was routed
# around the frozen abstracts, and those nets would now touch the partitions' own wiring.
set conflicts {}
if {[info exists ::env(ECO_REROUTE)] && $::env(ECO_REROUTE) ne ""} {
  set file [open $::env(ECO_REROUTE)]
  foreach name [split [string trim [read $file]] "\n"] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      error "ECO_REROUTE names no net $name"
    }
    lappend conflicts $net
  }
  close $file
  puts "nets routed again against the partitions' ECO'd abstracts: [llength $conflicts]"
}

set changed [changed_cells $start]
legalize $changed
reroute $start $changed $conflicts

# timing at the update
# extracted with the update's rules. ss_cap raises every capacitance of that extraction by
# 10%, as the flow's reports do
proc extract_corners {} {
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  write_spef $::env(REPORTS)/eco.spef
  scale_spef_capacitance $::env(REPORTS)/eco.spef $::env(REPORTS)/eco.ss_cap.spef 1.10
  read_spef -name extracted $::env(REPORTS)/eco.spef
  read_spef -name raised $::env(REPORTS)/eco.ss_cap.spef
}
extract_corners
define_corner_scenes {ss extracted ss_cap raised ff extracted}

# repair
# Only ends that miss the flow's margins are repaired, and only the cells that a round changes
# are legalized and routed again. The last steps of setup repair are left out, because they
# change the clock tree. Each round is extracted again, since the repair's own estimate of
# the changed wires is rough.
set hold_margin $::env(ECO_HOLD_MARGIN)
if {![string is double -strict $hold_margin]} {
  error "ECO_HOLD_MARGIN is not a number: '$hold_margin'"
}
set repair_options {-skip_gate_cloning -skip_last_gasp}
for {set round 1} {$round <= 3} {incr round} {
  set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
  set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
  with_output_to_variable electrical {report_check_types -max_slew -max_capacitance -max_fanout -violators}
  set violations [regexp -all {VIOLATED} $electrical]
  puts [format "repair round %d: worst setup slack %.1f ps, hold %.1f ps, %d slew, load or fanout violations" \
    $round $setup $hold $violations]
  if {$setup >= $::env(SETUP_MARGIN) && $hold >= $hold_margin && $violations == 0} {
    break
  }
  set repaired [cell_state]
  global_route -start_incremental
  if {$violations > 0} {
    repair_design
  }
  if {$setup < $::env(SETUP_MARGIN)} {
    repair_timing -setup -setup_margin $::env(SETUP_MARGIN) {*}$repair_options
  }
  if {$hold < $hold_margin} {
    repair_timing -hold -hold_margin $hold_margin {*}$repair_options
  }
  set changed [changed_cells $repaired]
  puts "cells changed by repair round $round: [llength $changed]"
  if {[llength $changed] == 0} {
    # a repair that keeps no change can still have taken out the wires of the nets it tried
    # (GRT-1347), and those are routed again
    global_route -end_incremental
    set unrouted [unrouted_nets]
    puts "nets without wires after repair round $round: [llength $unrouted]"
    if {[llength $unrouted] > 0} {
      route_changes {}
    }
    break
  }
  legalize $changed
  reroute $repaired $changed
  extract_corners
}
report_worst_slack -max
report_worst_slack -min
report_tns

# every signal net is routed
set unrouted [unrouted_nets]
if {[llength $unrouted] > 0} {
  error "[llength $unrouted] signal nets have no wires, such as [[lindex $unrouted 0] getName]"
}

foreach obstruction $keepout {
  odb::dbObstruction_destroy $obstruction
}

# fill
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

write_db $::env(BUILD)/8_final.odb
write_def $::env(BUILD)/8_final.def
write_verilog -remove_cells [concat $::env(TAP_CELL) $::env(FILL_CELLS)] $::env(BUILD)/8_final.v
