set ::corners {ss ss_cap ff tt}
source $::env(FLOW_SCRIPTS)/setup.tcl
set stage $::env(REPORT_STAGE)
set mode $::env(REPORT_MODE)
scan $stage %d step
load_design $stage
if {$step >= 6} {
  set ::clock_tree_built 1
}
read_sdc [expr {$mode eq "shift" ? $::env(SHIFT_SDC) : $::env(FUNC_SDC)}]

file mkdir $::env(REPORTS)
set prefix $::env(REPORTS)/$stage.$mode

# parasitics
# Routed stages are extracted, and ss_cap reads the same extraction with every capacitance raised
# by 10%. That is the kit update's rise on M1 to M5 and 4 points over it on M6 and M7.
if {$step >= 7} {
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  write_spef $prefix.spef
  scale_spef_capacitance $prefix.spef $prefix.ss_cap.spef 1.10
  read_spef -name extracted $prefix.spef
  read_spef -name raised $prefix.ss_cap.spef
  define_corner_scenes {ss extracted ss_cap raised ff extracted tt extracted}
} else {
  define_corner_scenes
  set_wire_parasitics [expr {$step >= 6 ? $::env(CLOCK_WIRE_LAYER) : ""}]
  estimate_parasitics -placement
}

set summary [open $prefix.summary.txt w]
proc line {channel text} {
  puts $text
  puts $channel $text
}

# timing
# clocks are ideal before the tree, so hold is only reported from it on
foreach corner {ss ss_cap} {
  line $summary [format "setup %-7s WNS %8.1f ps  TNS %10.1f ps" $corner \
    [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner]]
}
if {$step >= 6} {
  line $summary [format "hold  %-7s WNS %8.1f ps  TNS %10.1f ps" ff \
    [worst_slack -min -corner ff] [total_negative_slack -min -corner ff]]
}
check_setup -verbose > $prefix.check_setup.txt
report_checks -path_delay max -group_path_count 5 -format end -corner ss > $prefix.paths.txt
report_checks -path_delay max -fields {slew capacitance fanout} -digits 1 -corner ss >> $prefix.paths.txt
report_checks -path_delay max -fields {slew capacitance fanout} -digits 1 -corner ss_cap >> $prefix.paths.txt
if {$step >= 6} {
  report_checks -path_delay min -group_path_count 5 -format end -corner ff > $prefix.hold.txt
  report_checks -path_delay min -fields {slew capacitance fanout} -digits 1 -corner ff >> $prefix.hold.txt
  file delete $prefix.clock.txt
  foreach corner {ss ff} {
    report_clock_latency -scenes $corner >> $prefix.clock.txt
    report_clock_skew -scenes $corner >> $prefix.clock.txt
    report_clock_skew -scenes $corner -hold >> $prefix.clock.txt
  }
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $prefix.electrical.txt
set file [open $prefix.electrical.txt]
set violations [regexp -all {VIOLATED} [read $file]]
close $file
line $summary "electrical violations: $violations"

# cells of the top's own
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set cells 0
set area 0.0
set slvt 0
set banned 0
set flops 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} $name]} {
    continue
  }
  incr cells
  set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[string match *_SL $name]} {
    incr slvt
  }
  foreach pattern $::env(BANNED_CELLS) {
    if {[string match $pattern $name]} {
      incr banned
      break
    }
  }
  if {[string match SDF* $name]} {
    incr flops
  }
}
line $summary [format "cells %d (scan flops %d), area %.1f um2" $cells $flops $area]
line $summary [format "SLVT %d cells, %.1f%%" $slvt [expr {100.0 * $slvt / $cells}]]
line $summary "banned after the kit update ($::env(BANNED_CELLS)): $banned"
if {$step >= 6} {
  source scripts/hold_cells.tcl
  line $summary $hold_cells_line
}

# outline and use
set die [$block getDieArea]
set core [$block getCoreArea]
set macro_area 0.0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    set macro_area [expr {$macro_area + double([$box getDX]) * [$box getDY] / $dbu / $dbu}]
  }
}
set core_area [expr {double([$core getDX]) * [$core getDY] / $dbu / $dbu}]
line $summary [format "die %.3f x %.3f um, core %.3f x %.3f um, core area %.1f um2" \
  [expr {double([$die getDX]) / $dbu}] [expr {double([$die getDY]) / $dbu}] \
  [expr {double([$core getDX]) / $dbu}] [expr {double([$core getDY]) / $dbu}] $core_area]
line $summary [format "utilization %.1f%% with the macros, cells %.1f%% of the core left by the macros" \
  [expr {100.0 * ($area + $macro_area) / $core_area}] [expr {100.0 * $area / ($core_area - $macro_area)}]]

# scan enable tree
# walk from the port through the buffers and inverter pairs that repair put in
set pending [list [[$block findBTerm scan_en] getNet]]
set buffers 0
set largest 0
set sinks 0
while {[llength $pending]} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  set loads 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    incr loads
    set inst [$iterm getInst]
    if {[regexp {^(BUF|HB|INV|CKINV)} [[$inst getMaster] getName]]} {
      incr buffers
      foreach pin [$inst getITerms] {
        if {[$pin isOutputSignal]} {
          lappend pending [$pin getNet]
        }
      }
    } else {
      incr sinks
    }
  }
  set largest [expr {max($largest, $loads)}]
}
line $summary "scan_en tree: $buffers buffers, $sinks sinks, largest fanout $largest"

# static drop
# An estimate at the typical corner with the flow's cell powers, each partition taken at
# ENGINE_POWER_MW. Each bump feeds the M9 strap under its 16 um
# pad: VDD at 12.5 um + 50 um in both directions, VSS 25 um east of each.
if {$mode eq "func"} {
  set_layer_rc -layer M8 -resistance 8.4e-3
  set_layer_rc -layer M9 -resistance 8.9e-3
  foreach inst [$block getInsts] {
    switch [[$inst getMaster] getName] {
      view_engine { set_pdnsim_inst_power -inst [$inst getName] -power [expr {$::env(ENGINE_POWER_MW) * 1e-3}] -corner tt }
      fakeram_256x64 { set_pdnsim_inst_power -inst [$inst getName] -power 2.0e-3 -corner tt }
      fakeram_256x128 { set_pdnsim_inst_power -inst [$inst getName] -power 3.5e-3 -corner tt }
    }
  }
  set width [expr {double([$die getDX]) / $dbu}]
  set height [expr {double([$die getDY]) / $dbu}]
  foreach {net first volts} {VDD 12.5 0.7 VSS 37.5 0.0} {
    set sources [open $prefix.$net.vsrc w]
    for {set x $first} {$x + 8 < $width} {set x [expr {$x + 50}]} {
      for {set y 12.5} {$y + 8 < $height} {set y [expr {$y + 50}]} {
        puts $sources "$x, $y, 16, $volts"
      }
    }
    close $sources
    set_pdnsim_net_voltage -net $net -voltage $volts -corner tt
    with_output_to_variable drop {analyze_power_grid -net $net -corner tt -vsrc $prefix.$net.vsrc}
    puts $drop
    regexp {Percentage drop\s*:\s*(\S+)} $drop -> percent
    line $summary "static drop $net: $percent % (partitions at $::env(ENGINE_POWER_MW) mW each)"
  }
}
close $summary
