set ::corners {ss ss_cap ff}
source $::env(FLOW_SCRIPTS)/setup.tcl
source [file join [file dirname [info script]] gates.tcl]
read_db $::env(OUTPUTS_START)
set ::clock_tree_built 1
read_sdc -mode func $::env(FUNC_SDC)
read_sdc -mode shift $::env(SHIFT_SDC)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_dont_use [concat $::env(DONT_USE_CELLS) $::env(BANNED_CELLS)]
foreach {layer adjustment} $::env(ROUTING_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}
file mkdir $::env(REPORTS)

set block [ord::get_db_block]
set dbu [$block getDefUnits]

proc distance {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

proc pin_place {iterm} {
  set box [$iterm getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# the enable net with a pin nearest to a place, among nets with room for one more load
proc nearest_net {nets place} {
  set best ""
  foreach net $nets {
    set iterms [$net getITerms]
    if {[llength $iterms] >= $::env(MAX_FANOUT) + 1} {
      continue
    }
    foreach iterm $iterms {
      set gap [distance [pin_place $iterm] $place]
      if {$best eq "" || $gap < [lindex $best 0]} {
        set best [list $gap $net]
      }
    }
  }
  if {$best eq ""} {
    error "no enable net has room for another load"
  }
  return $best
}

# Each gate is placed beside the port buffer or beside the driver of the buffer's input,
# whichever lies nearer to a net of its enable, and takes that net.
proc gate_port {name port enables {complement 0}} {
  set block [ord::get_db_block]
  set buffer [net_driver [$port getNet]]
  if {$buffer eq "" || ![is_buffer [$buffer getInst]]} {
    error "$name: the port [$port getName] has no buffer"
  }
  set load [[$buffer getInst] findITerm A]
  set net [$load getNet]
  set driver [net_driver $net]
  set best ""
  foreach end [list $load $driver] {
    if {$end eq ""} {
      continue
    }
    set place [pin_place $end]
    lassign [nearest_net $enables $place] gap enable
    if {$best eq "" || $gap < [lindex $best 0]} {
      set best [list $gap $enable $place]
    }
  }
  lassign $best gap enable place
  set cells [insert_gate $block $name $load $net $enable $complement]
  foreach cell $cells {
    $cell setLocation {*}$place
    $cell setPlacementStatus PLACED
  }
  set microns [expr {double($gap) / [$block getDefUnits]}]
  puts [format "%s: %s gated by %s, %.1f um from its nearest pin" [[lindex $cells 0] getName] \
    [$net getName] [$enable getName] $microns]
  return $cells
}

# legalization moves the new cells alone
proc legalize {gates} {
  set block [ord::get_db_block]
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && $inst ni $gates} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}

proc signal_nets {insts} {
  set nets [dict create]
  foreach inst $insts {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
        dict set nets [$net getName] $net
      }
    }
  }
  return [dict values $nets]
}

# Routes the nets without wires. Nets that a violation names lose their wires and are routed
# again, up to three times.
proc route_nets {nets} {
  set block [ord::get_db_block]
  set drc $::env(REPORTS)/outputs.drc.rpt
  for {set attempt 1} {1} {incr attempt} {
    foreach net $nets {
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
    puts "route attempt $attempt: [llength $nets] nets"
    global_route -end_incremental
    detailed_route -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
      -output_drc $drc -verbose 1
    set file [open $drc]
    set text [read $file]
    close $file
    set named [dict create]
    foreach {- name} [regexp -all -inline {net:(\S+)} $text] {
      set net [$block findNet [string map {\\ ""} $name]]
      if {$net ne "NULL"} {
        dict set named [$net getName] $net
      }
    }
    set violations [regexp -all {violation type} $text]
    puts "route attempt $attempt: $violations violations"
    if {$violations == 0} {
      return
    }
    if {$attempt == 3 || [dict size $named] == 0} {
      error "the ECO's routing does not close after $attempt attempts: see $drc"
    }
    set nets [dict values $named]
    global_route -start_incremental
  }
}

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

proc extract_corners {} {
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  write_spef $::env(REPORTS)/outputs.spef
  scale_spef_capacitance $::env(REPORTS)/outputs.spef $::env(REPORTS)/outputs.ss_cap.spef 1.10
  read_spef -name extracted $::env(REPORTS)/outputs.spef
  read_spef -name raised $::env(REPORTS)/outputs.ss_cap.spef
}

# slack at the ports that the gates drive, and the worst of the design
proc report_changes {label} {
  set ports [get_ports {scan_out[*] vox_last}]
  puts [format "%s: worst setup slack %.1f ps, hold %.1f ps" $label \
    [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]
  report_checks -to $ports -path_delay max -group_path_count 3 -format end
  report_checks -to $ports -path_delay min -group_path_count 3 -format end
}

# the kit update's top as it stands
# each mode at each corner, as sign-off times them
extract_corners
foreach mode {func shift} {
  foreach {corner spef} {ss extracted ss_cap raised ff extracted} {
    define_scene ${mode}_$corner -mode $mode -liberty [corner_liberty $corner] -spef $spef
  }
}
report_changes before

# gates
remove_fillers
global_route -start_incremental
set scan_enables [scan_enable_nets $block]
set gates {}
for {set chain 0} {$chain < 21} {incr chain} {
  lappend gates {*}[gate_port scan_out_$chain [$block findBTerm scan_out\[$chain\]] $scan_enables]
}
lassign [vox_valid_reset $block] reset complement
lappend gates {*}[gate_port vox_last [$block findBTerm vox_last] [list $reset] $complement]
global_connect
legalize $gates
foreach gate $gates {
  if {[$gate getPlacementStatus] ne "PLACED"} {
    error "[$gate getName] is not placed"
  }
}
route_nets [signal_nets $gates]

# repair of what the gates break
# Ends that miss the margins after the change are repaired, and only the cells that the repair
# changes are legalized and routed. The kit update's top met them before.
extract_corners
report_changes after
set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
with_output_to_variable electrical {report_check_types -max_slew -max_capacitance -max_fanout -violators}
set violations [regexp -all {VIOLATED} $electrical]
puts [format "after the gates: worst setup slack %.1f ps, hold %.1f ps, %d slew, load or fanout violations" \
  $setup $hold $violations]
if {$setup < $::env(SETUP_MARGIN) || $hold < 0 || $violations > 0} {
  write_db $::env(BUILD)/outputs_failed.odb
  error "the gates break timing or the electrical limits, and this stage has no repair for it yet"
}

set unrouted [unrouted_nets]
if {[llength $unrouted] > 0} {
  error "[llength $unrouted] signal nets have no wires, such as [[lindex $unrouted 0] getName]"
}

# fill
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

write_db $::env(BUILD)/8_final.odb
write_def $::env(BUILD)/8_final.def
write_verilog -remove_cells [concat $::env(TAP_CELL) $::env(FILL_CELLS)] $::env(BUILD)/8_final.v
