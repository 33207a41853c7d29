set ::corners {ss ss_cap ff}
source $::env(FLOW_SCRIPTS)/setup.tcl
source flow/lp/common/clock_gates.tcl
source flow/lp/common/restitch.tcl
load_design 5_place
read_sdc $::env(FUNC_SDC)
define_corner_scenes
set_wire_parasitics $::env(CLOCK_WIRE_LAYER)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_dont_use $::env(DONT_USE_CELLS)
set_opt_config -keep_sizing_vt 1

# clock arrival at a pin, midway between early and late
proc latency_at {pin scene} {
  with_output_to_variable text {report_arrival -scene $scene -digits 3 [get_pins $pin]}
  if {![regexp {\(clk_core \^\) r (\S+):(\S+)} $text -> early late]} {
    error "no rising clk_core arrival at $pin"
  }
  return [expr {($early + $late) / 2.0}]
}

# SRAM clock gates
# Each SRAM is clocked through a gate of its own (release 1.2's RTL), which place_clock_gates
# puts in front of the macro's clock pin and the tree takes as one more sink, as it took 1.1's
# SRAM buffer. A macro tree of its own clocked the SRAMs well before their flops.
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set sram_gates {}
foreach gate [clock_gates_by_depth $block] {
  set macro [gate_macro $gate]
  if {$macro ne ""} {
    lappend sram_gates [list [$macro getName] [$gate getName]]
  }
}
puts "SRAM clock gates: [llength $sram_gates]"

# clock gates and their leaves
# Every gate of the partition clocks registers spread over most of the core, so it drives
# its leaves through one strong buffer beside it. Its leaves hold 16 registers, as the tree
# builder's own leaves under these gates did. At 26, the mean leaf of release 1.1's tree,
# some of these sparse leaves reached 70 ps of slew even as BUFx16f.
set clock_cells {BUFx8_ASAP7_75t_R BUFx12f_ASAP7_75t_R BUFx16f_ASAP7_75t_R}
place_clock_gates
build_gate_leaves 16 $clock_cells $::env(CTS_ROOT_BUFFER) $::env(CTS_MAX_SLEW)
set gate_cells {ICGx1_ASAP7_75t_R ICGx2_ASAP7_75t_R ICGx3_ASAP7_75t_R ICGx4_ASAP7_75t_R ICGx5_ASAP7_75t_R
  ICGx6p67DC_ASAP7_75t_R ICGx8DC_ASAP7_75t_R}
size_sram_gates $gate_cells $::env(CTS_MAX_SLEW)
detailed_placement

# clock tree above the gates
# The tree is built on clk_core alone, so the gates' own branches stay as they are, and the
# tree taps each gate early by the delay behind it instead of delaying the other registers.
# Gates are never copied. The tree takes BUFx8 and larger only. Given BUFx4 and BUFx6f too,
# the builder strung them in single-fanout chains for delay, and on the release 1.2 placement
# the tree came out with 110 more buffers and 6% more clock power.
clock_tree_synthesis -clk_nets clk_core -buf_list $clock_cells \
  -root_buf $::env(CTS_ROOT_BUFFER) -max_skew $::env(CTS_MAX_SKEW) -max_slew $::env(CTS_MAX_SLEW) \
  -no_inverters -no_gate_clones

set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
read_sdc $::env(REPAIR_SDC)
estimate_parasitics -placement

# SRAM clock pins no later than the registers
# A late SRAM clock costs hold buffers on every address and data pin, so each SRAM's gate is
# stepped up in size until its SRAM is clocked no later than the registers' mean at SS.
set register_mean [mean_clock_arrival clk_core ss]
foreach entry $sram_gates {
  lassign $entry name gate_name
  set gate [get_cells $gate_name]
  set larger [lrange $gate_cells [expr {[lsearch $gate_cells [get_property $gate ref_name]] + 1}] end]
  foreach cell [concat [list [get_property $gate ref_name]] $larger] {
    if {[latency_at $name/$::env(SRAM_CLOCK_PIN) ss] <= $register_mean} {
      break
    }
    replace_cell $gate $cell
    estimate_parasitics -placement
  }
  puts [format "%s: clock at %.1f ps against the registers' mean of %.1f ps at SS, %s" [string map {\\ {}} $name] \
    [latency_at $name/$::env(SRAM_CLOCK_PIN) ss] $register_mean [get_property $gate ref_name]]
}
detailed_placement

# tree figures
proc report_tree {} {
  set block [ord::get_db_block]
  set pending [list [list [[$block findBTerm clk_core] getNet] ungated]]
  set buffers [dict create ungated 0 gated 0]
  set chained 0
  set sinks [dict create]
  while {[llength $pending]} {
    lassign [lindex $pending 0] net side
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set output [clock_cell_output $inst]
      if {$output eq ""} {
        set group [expr {[[$inst getMaster] isBlock] ? "SRAM" : $side}]
        dict lappend sinks $group "[$inst getName]/[[$iterm getMTerm] getName]"
        continue
      }
      set below $side
      if {[is_clock_gate $inst]} {
        set below gated
      } else {
        dict incr buffers $side
        set loads {}
        foreach load [[$output getNet] getITerms] {
          if {[$load isInputSignal]} {
            lappend loads [$load getInst]
          }
        }
        if {[llength $loads] == 1 && [clock_cell_output $loads] ne "" && ![is_clock_gate $loads]} {
          incr chained
        }
      }
      lappend pending [list [$output getNet] $below]
    }
  }
  puts [format "clock buffers %d: %d above the gates, %d below them, %d driving a single buffer" \
    [expr {[dict get $buffers ungated] + [dict get $buffers gated]}] [dict get $buffers ungated] \
    [dict get $buffers gated] $chained]

  foreach scene {ss ff} {
    set registers {}
    foreach group {ungated gated SRAM} {
      if {![dict exists $sinks $group]} {
        continue
      }
      set values [lmap pin [dict get $sinks $group] {latency_at $pin $scene}]
      if {$group ne "SRAM"} {
        lappend registers {*}$values
      }
      puts [format "insertion %s %-8s %5d pins: min %6.1f mean %6.1f max %6.1f ps" $scene $group [llength $values] \
        [tcl::mathfunc::min {*}$values] [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] [tcl::mathfunc::max {*}$values]]
    }
    puts [format "insertion %s registers spread %.1f ps" $scene \
      [expr {[tcl::mathfunc::max {*}$registers] - [tcl::mathfunc::min {*}$registers]}]]
  }
  foreach group {ungated gated SRAM} {
    if {[dict exists $sinks $group]} {
      set slews [lmap pin [dict get $sinks $group] {get_property [get_pins $pin] slew_max}]
      puts [format "clock slew %-8s worst %.1f ps" $group [tcl::mathfunc::max {*}$slews]]
    }
  }
}
report_tree

# scan chains by clock branch
# Placement stitched the chains by location, before the tree, and hold repair then padded the
# links between flops on different leaves (1,004 delay cells on scan inputs in release 1.1).
restitch_scan_chains $::env(SYNCHRONIZER_FIRST_STAGE)

# port budgets from the final tree
read_sdc $::env(FUNC_SDC)
read_sdc $::env(REPAIR_SDC)
estimate_parasitics -placement

# timing repair
# hold keeps a margin because flat timing of the top reads hold inside the partition a few
# picoseconds worse than the partition alone
set hold_before [llength [lsearch -all -glob [lmap inst [$block getInsts] {$inst getName}] hold*]]
repair_design
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
detailed_placement
check_placement

estimate_parasitics -placement
report_tree
report_clock_skew -scenes ss
report_clock_skew -scenes ff
foreach scene {ss ss_cap ff} {
  puts [format "worst slack %s: setup %.1f ps, hold %.1f ps" $scene \
    [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $scene] max]] \
    [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $scene] min]]]
}
set hold_after [llength [lsearch -all -glob [lmap inst [$block getInsts] {$inst getName}] hold*]]
puts "hold cells added: [expr {$hold_after - $hold_before}]"
source scripts/hold_cells.tcl

save_design 6_cts
