set ::corners {ss ss_cap ff}
source $::env(FLOW_SCRIPTS)/setup.tcl
set stage $::env(REPORT_STAGE)
set mode $::env(REPORT_MODE)
scan $stage %d step
load_design $stage
if {$step >= 6} {
  set ::clock_tree_built 1
}

file mkdir $::env(REPORTS)
set prefix $::env(REPORTS)/$stage.$mode
set failures {}

# constraints
# queries that find nothing are collected while the constraints are read, since every
# object that the constraints name must exist
set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
set ::unmatched {}
foreach query $queries {
  rename $query plain_$query
  proc $query {args} [string map [list QUERY $query] {
    set found [plain_QUERY {*}$args]
    if {[llength $found] == 0 && "-quiet" ni $args} {
      lappend ::unmatched "QUERY $args"
    }
    return $found
  }]
}
read_sdc [expr {$mode eq "shift" ? $::env(SHIFT_SDC) : $::env(FUNC_SDC)}]
foreach query $queries {
  rename $query ""
  rename plain_$query $query
}
foreach query $::unmatched {
  lappend failures "constraint matches nothing: $query"
}

# parasitics
# routed stages are extracted. ss_cap reads the same extraction with every capacitance
# raised by the later kit's 10%, which holds for the partition's layers M1 to M5
if {$step >= 7} {
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  write_spef $prefix.spef
  scale_spef_capacitance $prefix.spef $prefix.ss_cap.spef 1.10
  read_spef -name extracted $prefix.spef
  read_spef -name raised $prefix.ss_cap.spef
  define_corner_scenes {ss extracted ss_cap raised ff extracted}
} else {
  define_corner_scenes
  set_wire_parasitics [expr {$step >= 6 ? $::env(CLOCK_WIRE_LAYER) : ""}]
  estimate_parasitics -placement
}

check_setup -verbose > $prefix.check_setup.txt
if {[file size $prefix.check_setup.txt] > 0} {
  lappend failures "check_setup finds unconstrained or unclocked pins ($prefix.check_setup.txt)"
}

# timing by corner
# clocks are still ideal, so hold is only an early look
set summary [open $prefix.summary.txt w]
foreach corner $::corners {
  set scene [sta::find_scene $corner]
  foreach side {max min} check {setup hold} {
    set worst [sta::time_sta_ui [sta::worst_slack_scene $scene $side]]
    set total [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene $side]]
    puts $summary [format "%-7s %-5s worst slack %8.1f ps  TNS %10.1f ps" $corner $check $worst $total]
  }
}
foreach corner {ss ss_cap} {
  report_checks -scenes $corner -group_path_count 30 -format summary > $prefix.$corner.worst_paths.txt
  report_checks -scenes $corner -group_path_count 3 -fields {fanout capacitance slew} >> $prefix.$corner.worst_paths.txt
}
report_checks -scenes ff -path_delay min -group_path_count 10 -format end > $prefix.ff.hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $prefix.electrical.txt
if {$step >= 6} {
  file delete $prefix.clock.txt
  foreach corner $::corners {
    report_clock_latency -scenes $corner >> $prefix.clock.txt
    report_clock_skew -scenes $corner >> $prefix.clock.txt
    report_clock_skew -scenes $corner -hold >> $prefix.clock.txt
  }
}

if {$mode eq "func"} {
  # area and cells
  set block [ord::get_db_block]
  set dbu [$block getDefUnits]
  set core [$block getCoreArea]
  set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
  set counts [dict create cells 0 taps 0 macros 0 fill 0 SL 0 L 0 R 0 banned 0]
  set areas [dict create cells 0.0 taps 0.0 macros 0.0]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
      set kind macros
    } elseif {[string match *WELLTAP* [$master getType]] || [string match *ENDCAP* [$master getType]]} {
      set kind taps
    } elseif {[$master getType] eq "CORE_SPACER"} {
      dict incr counts fill
      continue
    } else {
      set kind cells
      dict incr counts [lindex [split $name _] end]
      foreach pattern $::env(BANNED_CELLS) {
        if {[string match $pattern $name]} {
          dict incr counts banned
          break
        }
      }
    }
    dict incr counts $kind
    dict set areas $kind [expr {[dict get $areas $kind] + $area}]
  }
  set cells [dict get $counts cells]
  puts $summary [format "core %.1f um2 (%.3f x %.3f um)" $core_area \
    [expr {double([$core dx]) / $dbu}] [expr {double([$core dy]) / $dbu}]]
  puts $summary [format "standard cells %d, %.1f um2" $cells [dict get $areas cells]]
  puts $summary [format "macros %d, %.1f um2" [dict get $counts macros] [dict get $areas macros]]
  puts $summary [format "taps %d, %.1f um2" [dict get $counts taps] [dict get $areas taps]]
  if {[dict get $counts fill] > 0} {
    puts $summary [format "fill %d cells" [dict get $counts fill]]
  }
  puts $summary [format "utilization %.1f%% (cells and macros), %.1f%% with taps" \
    [expr {100 * ([dict get $areas cells] + [dict get $areas macros]) / $core_area}] \
    [expr {100 * ([dict get $areas cells] + [dict get $areas macros] + [dict get $areas taps]) / $core_area}]]
  foreach vt {SL L R} label {SLVT LVT RVT} {
    puts $summary [format "%-4s %6d cells, %.1f%%" $label [dict get $counts $vt] [expr {100.0 * [dict get $counts $vt] / $cells}]]
  }
  puts $summary [format "banned for the kit update: %d cells" [dict get $counts banned]]

  # legality
  if {[catch {check_placement -verbose -report_file_name $prefix.placement.txt} message]} {
    lappend failures "check_placement: $message"
  }
  set grid [[ord::get_db_tech] getManufacturingGrid]
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros $inst
    }
  }
  foreach inst $macros {
    set box [$inst getBBox]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      lappend failures "macro [$inst getName] leaves the core"
    }
    lassign [$inst getLocation] x y
    if {$x % $grid || $y % $grid} {
      lappend failures "macro [$inst getName] is off the manufacturing grid"
    }
  }
  for {set i 0} {$i < [llength $macros]} {incr i} {
    for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
      set a [[lindex $macros $i] getBBox]
      set b [[lindex $macros $j] getBBox]
      if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
        lappend failures "macros [[lindex $macros $i] getName] and [[lindex $macros $j] getName] overlap"
      }
    }
  }

  # supplies
  foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net -error_file $prefix.$net.grid.txt} message]} {
      lappend failures "check_power_grid $net: $message"
    }
  }
  set open 0
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        incr open
      }
    }
  }
  if {$open > 0} {
    lappend failures "$open supply pins are unconnected"
  }
}

foreach failure $failures {
  puts $summary "FAIL $failure"
}
close $summary
set file [open $prefix.summary.txt]
puts [read $file]
close $file
if {[llength $failures] > 0} {
  error "[llength $failures] checks failed at $stage in $mode mode"
}
