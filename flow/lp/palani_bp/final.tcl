# the trunk trim below reads the extracted clock at SS and FF
set ::corners {ss ff}
source $::env(FLOW_SCRIPTS)/setup.tcl
load_design 7_recover

# wires away from the markers of sign-off's deck
# Sign-off's deck found top wires on M3 ending 18 nm beside the corner of M3 inside a partition, under the
# corner-to-corner spacing of 20 nm (M3.S.6). The partition's abstract merges its M3 into boxes, so the
# router keeps side spacing to a box and does not see the corners within it. Each net with an M3 shape at
# a marker is routed again around a keep-out there, which is taken out once the route is clean.
set markers {
  M3 212.787 139.530
}
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set keep_out [expr {round(0.04 * $dbu)}]
set obstructions {}
set nets [dict create]
foreach {layer_name x y} $markers {
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set x [expr {round($x * $dbu)}]
  set y [expr {round($y * $dbu)}]
  lappend obstructions [odb::dbObstruction_create $block $layer \
    [expr {$x - $keep_out}] [expr {$y - $keep_out}] [expr {$x + $keep_out}] [expr {$y + $keep_out}]]
  foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL" || [$net isSpecial]} {
      continue
    }
    set box [$wire getBBox]
    if {[$box xMin] > $x + $keep_out || [$box xMax] < $x - $keep_out ||
        [$box yMin] > $y + $keep_out || [$box yMax] < $y - $keep_out} {
      continue
    }
    set paths [odb::dbWirePathItr]
    set path [odb::dbWirePath]
    set shape [odb::dbWirePathShape]
    $paths begin $wire
    while {[$paths getNextPath $path]} {
      while {[$paths getNextShape $shape]} {
        set rect [$shape cget -shape]
        if {[[$shape cget -layer] getName] eq $layer_name &&
            [$rect xMin] <= $x + $keep_out && [$rect xMax] >= $x - $keep_out &&
            [$rect yMin] <= $y + $keep_out && [$rect yMax] >= $y - $keep_out} {
          dict set nets [$net getName] $net
        }
      }
    }
  }
}
puts "keep-outs at [expr {[llength $markers] / 3}] markers, [dict size $nets] nets to route again: [dict keys $nets]"
if {[dict size $nets] == 0} {
  error "no net has a shape at the markers"
}

global_route -start_incremental
foreach net [dict values $nets] {
  odb::dbWire_destroy [$net getWire]
}
global_route -end_incremental
detailed_route -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
  -output_drc $::env(REPORTS)/8_final.drc.rpt -verbose 1
set file [open $::env(REPORTS)/8_final.drc.rpt]
set violations [regexp -all {bbox = } [read $file]]
close $file
if {$violations > 0} {
  error "detailed route left $violations violations, see $::env(REPORTS)/8_final.drc.rpt"
}
foreach obstruction $obstructions {
  odb::dbObstruction_destroy $obstruction
}

# trunk trim
# The tree stage sets each clock's trunk delay cells on the placement estimate, one whole cell at a
# time, and the routed clock can come out 10 ps or more off release 1.1's insertion at the ports.
# On the routed and extracted top each trunk delay cell takes the threshold voltage (same footprint
# and pins, so no wire changes) that brings the port registers nearest 1.1: the worst, over the
# clock's port groups at SS and FF, of the earliest and latest register's offset from 1.1's and of
# the mean offset over all its port registers. 1.1's figures are those of "Interface and behaviour",
# section "Clock insertion at the ports", and its means those of the tree stage.
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules -for_timing
set trim_spef $::env(REPORTS)/8_final.trim.spef
write_spef $trim_spef
read_spef -name extracted $trim_spef
define_corner_scenes {ss extracted ff extracted}

# group, clock, direction, ports, 1.1 at SS {earliest latest mean} and at FF {earliest latest mean}
set trim_groups {
  load_in   clk_core in  {load_valid load_last load_data[*]} {495.2 506.6 498.7} {268.5 274.2 270.7}
  load_out  clk_core out {load_ready}                        {497.2 502.1 500.1} {270.3 274.5 271.2}
  voxel_in  clk_core in  {vox_ready}                         {498.4 540.0 520.8} {269.5 303.6 285.6}
  voxel_out clk_core out {vox_valid vox_last vox_data[*]}    {502.0 540.0 521.3} {274.5 303.6 285.8}
  ring_in   clk_ring in  {ring_in_valid ring_in_data[*]}     {183.5 186.6 184.7} {95.3 97.8 96.3}
  ring_out  clk_ring out {ring_out_valid ring_out_data[*]}   {184.8 185.4 185.1} {95.7 96.3 96.0}
}
set trim_pins [dict create]
foreach {group clock direction ports ss ff} $trim_groups {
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
    error "trunk trim: no register behind $group"
  }
  dict set trim_pins $group [lmap cell [lsort -unique $cells] {get_pins $cell/CLK}]
}

proc trim_arrival {pin scene} {
  with_output_to_variable text {report_arrival -scene $scene -digits 3 $pin}
  if {![regexp {\(\S+ \^\) r (\S+):(\S+)} $text -> early late]} {
    error "trunk trim: no rising clock arrival at [get_full_name $pin] in $scene"
  }
  return [expr {($early + $late) / 2.0}]
}

# the worst offset from 1.1 of a clock's port registers, and with report set a line a group
proc trim_offset {clock {report 0}} {
  set worst 0.0
  foreach scene {ss ff} {
    set sum 0.0
    set reference 0.0
    set count 0
    foreach {group group_clock direction ports ss ff} $::trim_groups {
      if {$group_clock ne $clock} {
        continue
      }
      lassign [set $scene] earliest latest mean
      set times [lmap pin [dict get $::trim_pins $group] {trim_arrival $pin $scene}]
      set low [tcl::mathfunc::min {*}$times]
      set high [tcl::mathfunc::max {*}$times]
      set worst [tcl::mathfunc::max $worst [expr {abs($low - $earliest)}] [expr {abs($high - $latest)}]]
      set sum [expr {$sum + [tcl::mathop::+ {*}$times]}]
      set reference [expr {$reference + [llength $times] * $mean}]
      incr count [llength $times]
      if {$report} {
        puts [format "trunk trim: %-9s %s %5.1f..%-5.1f ps against 1.1's %5.1f..%-5.1f (%+5.1f, %+5.1f)" $group \
          $scene $low $high $earliest $latest [expr {$low - $earliest}] [expr {$high - $latest}]]
      }
    }
    set offset [expr {($sum - $reference) / $count}]
    set worst [tcl::mathfunc::max $worst [expr {abs($offset)}]]
    if {$report} {
      puts [format "trunk trim: %s port registers' mean at %s %+.1f ps from 1.1" $clock $scene $offset]
    }
  }
  return $worst
}

# every choice of threshold voltage for the clock's trunk delay cells, one cell after another
proc trim_choices {cells} {
  if {![llength $cells]} {
    return [list {}]
  }
  set choices {}
  set master [[[[ord::get_db_block] findInst [lindex $cells 0]] getMaster] getName]
  regsub {_ASAP7_75t_(R|L|SL)$} $master {} base
  foreach rest [trim_choices [lrange $cells 1 end]] {
    foreach flavor {R L SL} {
      lappend choices [concat [list ${base}_ASAP7_75t_$flavor] $rest]
    }
  }
  return $choices
}

proc trim_apply {cells masters} {
  foreach name $cells master $masters {
    set inst [[ord::get_db_block] findInst $name]
    set keep [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    $inst swapMaster [[ord::get_db] findMaster $master]
    $inst setDoNotTouch $keep
  }
}

foreach clock {clk_core clk_ring} {
  set cells [lsort [lmap inst [[ord::get_db_block] getInsts] {
    expr {[string match ${clock}_trunk_delay* [$inst getName]] ? [$inst getName] : [continue]}}]]
  if {![llength $cells]} {
    puts "trunk trim: $clock has no trunk delay cell"
    continue
  }
  set built [lmap name $cells {[[[ord::get_db_block] findInst $name] getMaster] getName}]
  set best $built
  set best_offset [trim_offset $clock]
  puts [format "trunk trim: %s as built, %s: %.1f ps" $clock [join $built {, }] $best_offset]
  foreach masters [trim_choices $cells] {
    if {[[ord::get_db] findMaster [lindex $masters 0]] eq "NULL"} {
      error "trunk trim: no cell [lindex $masters 0]"
    }
    trim_apply $cells $masters
    set offset [trim_offset $clock]
    if {$offset < $best_offset - 0.05} {
      set best $masters
      set best_offset $offset
    }
  }
  trim_apply $cells $best
  puts [format "trunk trim: %s takes %s: %.1f ps" $clock [join $best {, }] [trim_offset $clock 1]]
}

# fill
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

save_design 8_final
write_verilog -remove_cells [concat $::env(TAP_CELL) $::env(FILL_CELLS)] $::env(BUILD)/8_final.v
