set ::corners {ss ss_cap ff}
source $::env(FLOW_SCRIPTS)/setup.tcl
load_design 7_route
file mkdir $::env(REPORTS)
set started [clock seconds]
set block [ord::get_db_block]
set db [ord::get_db]

# constraints
# Setup is judged on the functional constraints, as at sign-off. The repair constraints,
# which free scan_en, are read for hold repair alone. Each clock's setup uncertainty is
# noted as it is read, so that it can carry the margin while cells are chosen.
set ::clock_tree_built 1
set uncertainties {}
rename set_clock_uncertainty sdc_clock_uncertainty
proc set_clock_uncertainty {args} {
  lappend ::uncertainties $args
  sdc_clock_uncertainty {*}$args
}
read_sdc $::env(FUNC_SDC)
rename set_clock_uncertainty ""
rename sdc_clock_uncertainty set_clock_uncertainty

proc raise_setup_uncertainty {extra} {
  foreach call $::uncertainties {
    if {"-hold" in $call && "-setup" ni $call} {
      continue
    }
    set index [lsearch -regexp $call {^[0-9.]+$}]
    set call [lreplace $call $index $index [expr {[lindex $call $index] + $extra}]]
    set_clock_uncertainty -setup {*}[lsearch -all -inline -not -regexp $call {^-(setup|hold)$}]
  }
}

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set banned $::env(BANNED_CELLS)
set dont_use [concat $::env(DONT_USE_CELLS) $banned]
set_dont_use $dont_use
foreach {layer adjustment} $::env(ROUTING_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}

# margins in ps
# 5 ps over the flow's repair margin, because recovery packs paths just above it, where flat
# timing at the top and the rerouted nets of downsized cells each move a path by a few ps
set margin 20
if {[info exists ::env(RECOVER_SETUP_MARGIN)]} {
  set margin $::env(RECOVER_SETUP_MARGIN)
}
set hold_margin $::env(HOLD_MARGIN)
foreach value [list $margin $hold_margin] {
  if {![string is double -strict $value]} {
    error "margins must be numbers in ps: '$value'"
  }
}

# parasitics
# Each extraction is read by corner, because a SPEF read again under a scene's -spef name
# leaves the scene on the first file. The functional constraints are read again after it,
# so that the port budgets follow the extracted clock arrival, as at sign-off.
define_corner_scenes
set_wire_parasitics $::env(CLOCK_WIRE_LAYER)
proc extract_corners {name} {
  set spef $::env(REPORTS)/$name.spef
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  write_spef $spef
  scale_spef_capacitance $spef $::env(REPORTS)/$name.ss_cap.spef 1.10
  read_spef $spef
  read_spef -corner ss_cap $::env(REPORTS)/$name.ss_cap.spef
  read_sdc $::env(FUNC_SDC)
}

proc worst_slacks {} {
  set slacks {}
  foreach {corner side} {ss max ss_cap max ff min} {
    lappend slacks [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $corner] $side]]
  }
  return $slacks
}

proc slvt_share {} {
  set cells 0
  set slvt 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} {
      continue
    }
    incr cells
    if {[string match *_SL [$master getName]]} {
      incr slvt
    }
  }
  return [expr {100.0 * $slvt / $cells}]
}

proc over_limits {} {
  with_output_to_variable text {report_check_types -max_slew -max_capacitance -violators}
  set pins {}
  foreach {- name} [regexp -all -line -inline {^(\S+)\s+\S+\s+\S+\s+\S+\s+\(VIOLATED\)} $text] {
    set pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
    if {$pin ne ""} {
      lappend pins $pin
    }
  }
  return $pins
}

extract_corners 7_recover.before
set slacks_before [worst_slacks]
set slvt_before [slvt_share]
set limits_before [llength [over_limits]]
puts [format "before recovery: setup %.1f ps at ss, %.1f ps at ss_cap, hold %.1f ps at ff" {*}$slacks_before]

# cell state
# a cell that only changes threshold voltage keeps its size and pin shapes in this kit, so
# routing compares cells by footprint
set footprints [dict create]
proc footprint {master} {
  global footprints
  set name [$master getName]
  if {![dict exists $footprints $name]} {
    set shapes [list [$master getWidth] [$master getHeight]]
    foreach mterm [$master getMTerms] {
      foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
          lappend shapes [$mterm getName] [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
        }
      }
    }
    dict set footprints $name $shapes
  }
  return [dict get $footprints $name]
}

proc cell_state {} {
  set state [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    set pins {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      lappend pins [[$iterm getMTerm] getName] [expr {$net eq "NULL" ? "" : [$net getName]}]
    }
    dict set state [$inst getName] [list [[$inst getMaster] getName] [footprint [$inst getMaster]] \
      [$inst getLocation] [$inst getOrient] $pins]
  }
  return $state
}

# cells that may change
set port_buffers [dict create]
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  foreach iterm [$net getITerms] {
    set cell [get_cells [[$iterm getInst] getName]]
    if {[get_property $cell is_buffer] || [get_property $cell is_inverter]} {
      dict set port_buffers [[$iterm getInst] getName] 1
    }
  }
}
set free {}
set kept [dict create clock 0 macro 0 tap 0 port 0 dont_touch 0]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set outputs [get_pins -quiet -of_objects [get_cells [$inst getName]] -filter "direction==output"]
  if {[$master isBlock]} {
    dict incr kept macro
  } elseif {[$master getType] ne "CORE"} {
    dict incr kept tap
  } elseif {[$inst isDoNotTouch]} {
    dict incr kept dont_touch
  } elseif {[dict exists $port_buffers [$inst getName]]} {
    dict incr kept port
  } elseif {1 in [lmap pin $outputs {sta::is_clock $pin}]} {
    dict incr kept clock
  } else {
    lappend free $inst
  }
}
puts "cells free to change: [llength $free], kept: $kept"

# ends that miss setup after routing
# Routing leaves a few ends short of setup, which the stages before it timed on estimated
# wires. On the worst path to each, the slowest free cell moves to the next lower threshold
# voltage, which keeps its footprint and so its wires, until the end meets setup or no cell
# of its path can move. A move that takes hold at the cell's outputs under the hold margin is
# undone, since hold cells sit on many of these paths.
set free_names [dict create]
foreach inst $free {
  dict set free_names [$inst getName] 1
}
proc lower_vt {name} {
  global dont_use
  if {![regexp {^(.*)_ASAP7_75t_(L|R)$} $name -> base vt]} {
    return ""
  }
  set other ${base}_ASAP7_75t_[dict get {R L L SL} $vt]
  foreach pattern $dont_use {
    if {[string match $pattern $other]} {
      return ""
    }
  }
  if {[sta::find_liberty_cell $other] eq "" || [[ord::get_db] findMaster $other] eq "NULL"} {
    return ""
  }
  return $other
}
proc slowest_stage {end tried} {
  global free_names
  set path [lindex [find_timing_paths -to $end -path_delay max] 0]
  set best ""
  set previous ""
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    set arrival [get_property $point arrival]
    if {$previous ne "" && ![get_property $pin is_port] && [get_property $pin direction] eq "output"} {
      set name [get_full_name [get_property $pin instance]]
      set master [get_property [get_lib_cells -of_objects [get_cells $name]] name]
      set delay [expr {$arrival - $previous}]
      if {[dict exists $free_names $name] && $name ni $tried && [lower_vt $master] ne ""
          && ($best eq "" || $delay > [lindex $best 0])} {
        set best [list $delay $name $master]
      }
    }
    set previous $arrival
  }
  return $best
}
proc hold_at {name} {
  set worst 1e30
  foreach pin [get_pins -of_objects [get_cells $name] -filter "direction==output"] {
    set worst [expr {min($worst, [get_property $pin slack_min])}]
  }
  return $worst
}
proc fix_setup {} {
  global hold_margin
  set moved 0
  foreach end [sta::endpoints] {
    set tried {}
    while {[get_property $end slack_max] < 0} {
      set stage [slowest_stage $end $tried]
      if {$stage eq ""} {
        break
      }
      lassign $stage delay name master
      lappend tried $name
      set hold [hold_at $name]
      replace_cell [get_cells $name] [get_lib_cells [lower_vt $master]]
      if {[hold_at $name] < min($hold, $hold_margin)} {
        replace_cell [get_cells $name] [get_lib_cells $master]
        continue
      }
      incr moved
    }
  }
  return $moved
}
set setup_fixes [fix_setup]
set slacks_fixed [worst_slacks]
puts [format "setup fixes: %d cells to a lower threshold voltage, setup %.1f ps at ss, %.1f ps at ss_cap, hold %.1f ps at ff" \
  $setup_fixes {*}$slacks_fixed]

# setup floor of each end
set floors {}
foreach pin [sta::endpoints] {
  lappend floors $pin [expr {min($margin, [get_property $pin slack_max])}]
}
set start [cell_state]

# choices of a cell
# the same function and family at a lower drive, or at the same drive and a higher
# threshold voltage, never wider, lowest drive and then highest threshold first
set vt_rank {SL 0 L 1 R 2}
set choices [dict create]
proc drive {size} {
  return [expr {[string map {p .} [string trimright $size f]] + 0.0}]
}
proc recovery_choices {name} {
  global choices vt_rank dont_use db
  if {[dict exists $choices $name]} {
    return [dict get $choices $name]
  }
  set options {}
  set naming {^(.*?)x(p?\d+(?:p\d+)?f?)_ASAP7_75t_(SL|L|R)$}
  if {[regexp $naming $name -> family size vt]} {
    set width [[$db findMaster $name] getWidth]
    foreach cell [sta::find_equiv_cells [sta::find_liberty_cell $name]] {
      set other [get_name $cell]
      if {![regexp $naming $other -> other_family other_size other_vt] || $other_family ne $family} {
        continue
      }
      set refused 0
      foreach pattern $dont_use {
        if {[string match $pattern $other]} {
          set refused 1
        }
      }
      set master [$db findMaster $other]
      if {$refused || $master eq "NULL" || [$master getWidth] > $width} {
        continue
      }
      set lower [expr {[drive $other_size] < [drive $size]}]
      set same [expr {[drive $other_size] == [drive $size]}]
      set higher_vt [expr {[dict get $vt_rank $other_vt] > [dict get $vt_rank $vt]}]
      set same_vt [expr {[dict get $vt_rank $other_vt] == [dict get $vt_rank $vt]}]
      if {($lower && ($higher_vt || $same_vt)) || ($same && $higher_vt)} {
        lappend options [list [drive $other_size] [dict get $vt_rank $other_vt] $other]
      }
    }
  }
  set options [lmap option [lsort -real -index 0 [lsort -integer -decreasing -index 1 $options]] {lindex $option 2}]
  dict set choices $name $options
  return $options
}

proc worst_pin_slack {pins} {
  set worst 1e30
  foreach pin $pins {
    set worst [expr {min($worst, [get_property $pin slack_max])}]
  }
  return $worst
}

proc design_state {} {
  return [list [sta::total_negative_slack_scene_cmd [sta::find_scene ss] max] \
    [sta::total_negative_slack_scene_cmd [sta::find_scene ss_cap] max] \
    [sta::max_slew_check_slack] [sta::max_capacitance_check_slack]]
}

# power recovery
# A choice keeps the margin, or what was there if less, at the cell's outputs and at the
# drivers of its inputs. Slews merge, so a slower edge also reaches paths beside the cell,
# and the total negative slack under the margin may not grow either. Cells on no timed
# path, such as the scan_en tree, are left alone.
raise_setup_uncertainty $margin
set ranked {}
foreach inst $free {
  if {[llength [recovery_choices [[$inst getMaster] getName]]] == 0} {
    continue
  }
  set slack [worst_pin_slack [get_pins -of_objects [get_cells [$inst getName]] -filter "direction==output"]]
  if {$slack >= 0 && $slack < 1e20} {
    lappend ranked [list $slack $inst]
  }
}
puts "cells with a choice and setup slack over $margin ps: [llength $ranked]"

foreach item [lsort -real -decreasing -index 0 $ranked] {
  set inst [lindex $item 1]
  set cell [get_cells [$inst getName]]
  set outputs [get_pins -of_objects $cell -filter "direction==output"]
  if {[worst_pin_slack $outputs] < 0} {
    continue
  }
  set watched $outputs
  foreach pin [get_pins -of_objects $cell -filter "direction==input"] {
    set net [get_nets -quiet -of_objects $pin]
    lappend watched {*}[get_pins -quiet -of_objects $net -filter "direction==output"]
    lappend watched {*}[get_ports -quiet -of_objects $net -filter "direction==input"]
  }
  set pin_floors [lmap pin $watched {expr {min(0.0, [get_property $pin slack_max])}}]
  set limits [lmap value [design_state] {expr {min(0.0, $value)}}]
  set original [[$inst getMaster] getName]
  foreach choice [recovery_choices $original] {
    replace_cell $cell [get_lib_cells $choice]
    set passed 1
    foreach pin $watched floor $pin_floors {
      if {[get_property $pin slack_max] < $floor} {
        set passed 0
        break
      }
    }
    if {$passed} {
      foreach value [design_state] limit $limits {
        if {$value < $limit} {
          set passed 0
          break
        }
      }
    }
    if {$passed} {
      break
    }
    replace_cell $cell [get_lib_cells $original]
  }
}
raise_setup_uncertainty 0
set recovered [cell_state]
puts [format "after recovery: setup %.1f ps at ss, %.1f ps at ss_cap, hold %.1f ps at ff" {*}[worst_slacks]]

# The global router's incremental session takes the wires off every net of a cell whose
# master changes. Resized cells go back to their old master before it opens and take the
# new one inside it, so that cells that only change threshold voltage keep their wires.
proc change_masters {masters} {
  set resized {}
  dict for {name master} $masters {
    set inst [[ord::get_db_block] findInst $name]
    if {[footprint [$inst getMaster]] eq [footprint [[ord::get_db] findMaster $master]]} {
      replace_cell [get_cells $name] [get_lib_cells $master]
    } else {
      lappend resized $name $master
    }
  }
  global_route -start_incremental
  foreach {name master} $resized {
    replace_cell [get_cells $name] [get_lib_cells $master]
  }
}

set resized [dict create]
dict for {name state} $recovered {
  if {[lindex [dict get $start $name] 1] ne [lindex $state 1]} {
    dict set resized $name [lindex $state 0]
    replace_cell [get_cells $name] [get_lib_cells [lindex [dict get $start $name] 0]]
  }
}
change_masters $resized

# hold
# repair runs only where an end misses the margin, since it also pads ends that just meet it
read_sdc $::env(REPAIR_SDC)
set hold [lindex [worst_slacks] 2]
puts [format "hold at ff with the repair constraints: %.1f ps" $hold]
if {$hold < $hold_margin} {
  repair_timing -hold -hold_margin $hold_margin -skip_gate_cloning -skip_last_gasp
}
set hold_cells 0
set hold_resized 0
dict for {name state} [cell_state] {
  if {![dict exists $recovered $name]} {
    incr hold_cells
  } elseif {[lindex [dict get $recovered $name] 0] ne [lindex $state 0]} {
    incr hold_resized
  }
}

# last setup check
read_sdc $::env(FUNC_SDC)
set slacks_hold [worst_slacks]
puts [format "after hold repair: setup %.1f ps at ss, %.1f ps at ss_cap, hold %.1f ps at ff" {*}$slacks_hold]
foreach before [lrange $slacks_fixed 0 1] after [lrange $slacks_hold 0 1] corner {ss ss_cap} {
  if {$after < min($before, $margin) - 0.05} {
    error [format "setup at %s fell from %.1f to %.1f ps" $corner $before $after]
  }
}

# ECO routing
proc legalize {names} {
  set block [ord::get_db_block]
  set moving [dict create]
  foreach name $names {
    dict set moving $name 1
  }
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $moving [$inst getName]]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}

proc signal_net {net} {
  return [expr {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ni {POWER GROUND}}]
}

proc cell_nets {names} {
  set nets [dict create]
  foreach name $names {
    foreach iterm [[[ord::get_db_block] findInst $name] getITerms] {
      if {[signal_net [$iterm getNet]]} {
        dict set nets [[$iterm getNet] getName] [$iterm getNet]
      }
    }
  }
  return $nets
}

proc take_wires {nets} {
  foreach net $nets {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}

proc unrouted_nets {} {
  set count 0
  foreach net [[ord::get_db_block] getNets] {
    if {[signal_net $net] && [llength [$net getITerms]] + [llength [$net getBTerms]] >= 2 && [$net getWire] eq "NULL"} {
      incr count
    }
  }
  return $count
}

# Detailed routing of an ECO can stop on a pin without an access point (DRT-1231), also on
# a net that was not touched, or leave spacing violations beside a changed cell. The nets
# named are routed again, after the changed cells beside a violation are legalized with a
# site free on each side.
proc route_changes {before} {
  set block [ord::get_db_block]
  set changed {}
  dict for {name state} [cell_state] {
    if {![dict exists $before $name] || [lrange [dict get $before $name] 1 end] ne [lrange $state 1 end]} {
      lappend changed $name
    }
  }
  set places [dict create]
  foreach name $changed {
    dict set places $name [[$block findInst $name] getLocation]
  }
  legalize $changed
  set moved 0
  dict for {name location} $places {
    if {[[$block findInst $name] getLocation] ne $location} {
      incr moved
    }
  }

  set nets [cell_nets $changed]
  dict for {name state} $before {
    if {[$block findInst $name] ne "NULL"} {
      continue
    }
    foreach {pin net_name} [lindex $state 4] {
      set net [$block findNet $net_name]
      if {[signal_net $net]} {
        dict set nets $net_name $net
      }
    }
  }
  take_wires [dict values $nets]
  global_route -end_incremental
  set rerouted [unrouted_nets]

  set drc_report $::env(REPORTS)/7_recover.drc.rpt
  set dbu [$block getDefUnits]
  for {set attempt 1} {1} {incr attempt} {
    set failed [catch {detailed_route -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
      -top_routing_layer $::env(MAX_ROUTING_LAYER) -output_drc $drc_report -verbose 1} message]
    if {$failed && ![string match *DRT-1231* $message]} {
      error $message
    }
    set nets [dict create]
    set boxes {}
    set named {}
    if {$failed} {
      foreach word [split $message " \t\n()\[\],'\""] {
        set iterm [$block findITerm $word]
        if {$iterm ne "NULL" && [signal_net [$iterm getNet]]} {
          dict set nets [[$iterm getNet] getName] [$iterm getNet]
        }
      }
    } else {
      set file [open $drc_report]
      set text [read $file]
      close $file
      foreach {- name} [regexp -all -inline {net:(\S+)} $text] {
        set net [$block findNet [string map {\\ ""} $name]]
        if {$net ne "NULL"} {
          dict set nets [$net getName] $net
        }
      }
      foreach {- name} [regexp -all -inline {inst:(\S+)} $text] {
        set inst [$block findInst [string map {\\ ""} $name]]
        if {$inst ne "NULL" && ![[$inst getMaster] isBlock]} {
          lappend named [$inst getName]
        }
      }
      foreach {- x1 y1 x2 y2} [regexp -all -inline {bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\)} $text] {
        lappend boxes [lmap value [list $x1 $y1 $x2 $y2] {expr {round($value * $dbu)}}]
      }
    }
    if {!$failed && [llength $boxes] == 0} {
      break
    }
    if {[dict size $nets] == 0 || $attempt == 4} {
      error "detailed route does not close after $attempt attempts: [expr {$failed ? $message : "see $drc_report"}]"
    }
    set reach [expr {$dbu / 2}]
    set movers {}
    foreach name $changed {
      set box [[$block findInst $name] getBBox]
      foreach violation $boxes {
        lassign $violation x1 y1 x2 y2
        if {[$box xMin] < $x2 + $reach && [$box xMax] > $x1 - $reach && [$box yMin] < $y2 + $reach && [$box yMax] > $y1 - $reach} {
          lappend movers $name
          break
        }
      }
    }
    # a violation beside no changed cell moves the cells that it names
    if {[llength $movers] == 0} {
      set movers [lsort -unique $named]
    }
    puts "route attempt $attempt: [llength $boxes] violations, [llength $movers] cells to move beside them"
    global_route -start_incremental
    if {[llength $movers] > 0} {
      set cells [get_cells $movers]
      set_placement_padding -instances $cells -left 1 -right 1
      legalize $movers
      set_placement_padding -instances $cells -left 0 -right 0
      set nets [dict merge $nets [cell_nets $movers]]
    }
    take_wires [dict values $nets]
    global_route -end_incremental
    incr rerouted [unrouted_nets]
  }

  set unrouted [unrouted_nets]
  if {$unrouted > 0} {
    error "$unrouted signal nets have no wires"
  }
  return [list [llength $changed] $moved $rerouted]
}

lassign [route_changes $start] changed moved rerouted
extract_corners 7_recover

# ends and limits that routing broke
# Downsized cells were chosen on their old wires. On the worst path to each end that
# routing took under its floor, and at the driver of each pin over a slew or load limit,
# recovered cells take their old masters back, and the round is routed again.
proc ends_below {} {
  set below {}
  foreach {pin floor} $::floors {
    set slack [get_property $pin slack_max]
    if {$slack < $floor - 0.01} {
      lappend below $pin $slack $floor
    }
  }
  return $below
}

proc take_back {name} {
  global masters recovered start block
  if {![dict exists $recovered $name]} {
    return
  }
  set old [lindex [dict get $start $name] 0]
  set new [lindex [dict get $recovered $name] 0]
  set inst [$block findInst $name]
  if {$old ne $new && $inst ne "NULL" && [[$inst getMaster] getName] eq $new} {
    dict set masters $name $old
  }
}

set taken_back 0
set limits_repaired 0
set limit_cells 0
for {set round 1} {$round <= 6} {incr round} {
  set masters [dict create]
  set below [ends_below]
  foreach {pin slack floor} $below {
    foreach path [find_timing_paths -to $pin -path_delay max] {
      foreach point [get_property $path points] {
        take_back [get_full_name [get_property [get_property $point pin] instance]]
      }
    }
  }
  set over [over_limits]
  foreach pin $over {
    foreach driver [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin] -filter "direction==output"] {
      take_back [get_full_name [get_property $driver instance]]
    }
  }
  puts "round $round after routing: [expr {[llength $below] / 3}] ends under their floor,\
    [llength $over] pins over a limit, [dict size $masters] recovered cells taken back"
  set before [cell_state]
  if {[dict size $masters] == 0} {
    if {![llength $over] || $limits_repaired} {
      break
    }

    # A limit that no recovered cell explains, such as a hold cell on a long wire, gets a
    # buffer beside the net's driver, once. Repair of the whole design would route thousands
    # of nets again.
    global_route -start_incremental
    set nets {}
    foreach pin $over {
      set net [get_nets -quiet -of_objects $pin]
      if {$net ne "" && [get_full_name $net] ni $nets} {
        lappend nets [get_full_name $net]
      }
    }
    foreach net $nets {
      set driver [get_pins -quiet -of_objects [get_nets $net] -filter "direction==output"]
      if {$driver eq ""} {
        continue
      }
      set inst [$block findInst [get_full_name [get_property $driver instance]]]
      set dbu [$block getDbUnitsPerMicron]
      lassign [$inst getLocation] x y
      insert_buffer -buffer_cell BUFx4_ASAP7_75t_R -net [get_nets $net] \
        -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
        -buffer_name limit_buffer -net_name limit_net
      incr limit_cells
    }
    set limits_repaired 1
  } else {
    change_masters $masters
    incr taken_back [dict size $masters]
  }
  lassign [route_changes $before] round_changed round_moved round_rerouted
  incr moved $round_moved
  incr rerouted $round_rerouted
  extract_corners 7_recover
}

# ends that routing took under zero again get the same moves, which need no new wires
set late_fixes [fix_setup]
incr setup_fixes $late_fixes
set slacks_after [worst_slacks]
puts [format "after routing: %d more setup fixes, setup %.1f ps at ss, %.1f ps at ss_cap, hold %.1f ps at ff" \
  $late_fixes {*}$slacks_after]

# ends that newly fail
set below [ends_below]
set shortfall 0.0
set failing {}
foreach {pin slack floor} $below {
  set shortfall [expr {max($shortfall, $floor - $slack)}]
  if {$slack < 0 && $floor >= 0} {
    lappend failing [get_full_name $pin]
  }
}

# report
set vt_name {SL SLVT L LVT R RVT}
set swaps [dict create {SLVT to LVT} 0 {SLVT to RVT} 0 {LVT to RVT} 0]
set downsized 0
set banned_count 0
dict for {name state} [cell_state] {
  set master [lindex $state 0]
  foreach pattern $banned {
    if {[string match $pattern $master]} {
      incr banned_count
      break
    }
  }
  if {![dict exists $start $name] || [lindex [dict get $start $name] 0] eq $master} {
    continue
  }
  regexp {^(.*)_ASAP7_75t_(SL|L|R)$} [lindex [dict get $start $name] 0] -> old_base old_vt
  regexp {^(.*)_ASAP7_75t_(SL|L|R)$} $master -> new_base new_vt
  if {$old_vt ne $new_vt} {
    dict incr swaps "[dict get $vt_name $old_vt] to [dict get $vt_name $new_vt]"
  }
  if {$old_base ne $new_base} {
    incr downsized
  }
}
set lines {}
dict for {move count} $swaps {
  lappend lines [format "%-34s %6d" "threshold voltage $move" $count]
}
lappend lines [format "%-34s %6d" "setup fixes to a lower threshold" $setup_fixes]
lappend lines [format "%-34s %6d" "downsized" $downsized]
lappend lines [format "%-34s %6d" "taken back after routing" $taken_back]
lappend lines [format "%-34s %6d" "hold cells added" $hold_cells]
lappend lines [format "%-34s %6d" "resized by hold repair" $hold_resized]
lappend lines [format "%-34s %6d" "cells added for slew and load" $limit_cells]
lappend lines [format "%-34s %6d" "cells with new pins" $changed]
lappend lines [format "%-34s %6d" "cells moved by legalization" $moved]
lappend lines [format "%-34s %6d" "nets routed again" $rerouted]
lappend lines [format "%-34s %6d" "banned cells" $banned_count]
lappend lines [format "%-34s %5.1f%% (before %.1f%%)" "SLVT share" [slvt_share] $slvt_before]
lappend lines [format "%-34s %7.1f ps (before %.1f ps)" "worst setup at ss" [lindex $slacks_after 0] [lindex $slacks_before 0]]
lappend lines [format "%-34s %7.1f ps (before %.1f ps)" "worst setup at ss_cap" [lindex $slacks_after 1] [lindex $slacks_before 1]]
lappend lines [format "%-34s %7.1f ps (before %.1f ps)" "worst hold at ff" [lindex $slacks_after 2] [lindex $slacks_before 2]]
lappend lines [format "%-34s %6d, by up to %.1f ps" "ends under their floor" [expr {[llength $below] / 3}] $shortfall]
lappend lines [format "%-34s %6d (before %d)" "pins over a slew or load limit" [llength [over_limits]] $limits_before]
lappend lines [format "%-34s %6d s" "run time" [expr {[clock seconds] - $started}]]
set file [open $::env(REPORTS)/7_recover.txt w]
puts $file "setup floor of an end: its slack before recovery, or $margin ps where that was more"
puts $file [join $lines "\n"]
if {[llength $below] > 0} {
  puts $file "\nends under their floor (slack, floor in ps)"
  foreach {pin slack floor} [lrange $below 0 59] {
    puts $file [format "  %-60s %7.1f %7.1f" [get_full_name $pin] $slack $floor]
  }
}
close $file
puts [join $lines "\n"]
if {$banned_count > 0} {
  error "$banned_count banned cells after recovery"
}
if {[llength $failing] > 0} {
  error "[llength $failing] ends that met setup fail after recovery, such as [lindex $failing 0]"
}
if {[lindex $slacks_after 2] < 0 && [lindex $slacks_before 2] >= 0} {
  error [format "hold at ff fails after recovery by %.1f ps" [expr {-[lindex $slacks_after 2]}]]
}

save_design 7_recover
