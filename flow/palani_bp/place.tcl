set ::corners {ss ss_cap}
source $::env(FLOW_SCRIPTS)/setup.tcl
load_design 4_scan
read_sdc $::env(FUNC_SDC)
define_corner_scenes
set_wire_parasitics
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_dont_use $::env(DONT_USE_CELLS)

# global placement
global_placement -timing_driven -density $::env(PLACE_DENSITY) -pad_left 1 -pad_right 1

# scan chains
# Chains 0 to 3 share the clk_core flops in four slices from west to east, and chain 4 holds the
# clk_ring flops, so no chain crosses clocks. Each chain runs along bands of 10.8 um, across the band
# and back in the next. SDFH has only QN, so every flop inverts the shift data.
set block [ord::get_db_block]
set band [expr {round(10.8 * [$block getDefUnits])}]

proc scan_flops {clock} {
  set block [ord::get_db_block]
  set found {}
  foreach cell [all_registers -clock $clock -cells -edge_triggered] {
    set inst [$block findInst [get_full_name $cell]]
    if {[string match SDF* [[$inst getMaster] getName]]} {
      lappend found $inst
    }
  }
  return $found
}

proc output_net {inst} {
  set iterm [$inst findITerm QN]
  if {[$iterm getNet] eq "NULL"} {
    $iterm connect [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_qn"]
  }
  return [$iterm getNet]
}

# A chain must not end on a synchronizer's first stage, whose output would then reach a port
# besides the second stage. Such a flop takes its D from a port or from a flop of another clock.
proc first_stage {inst domain} {
  set net [[$inst findITerm D] getNet]
  if {$net eq "NULL"} {
    return 0
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return 1
    }
  }
  foreach iterm [$net getITerms] {
    set driver [$iterm getInst]
    if {[$iterm isOutputSignal] && [string match SDF* [[$driver getMaster] getName]]
        && [$driver getName] ni $domain} {
      return 1
    }
  }
  return 0
}

# The scan outputs were tied low in the netlist: the tie cell and its port buffers go once
# nothing reads them.
proc remove_tie {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return
    }
  }
  if {[llength [$net getBTerms]]} {
    return
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![regexp {^(TIE|HB|BUF)} [[$inst getMaster] getName]]} {
      error "[$net getName] is driven by [$inst getName], not a tie cell or a buffer"
    }
    set inputs {}
    foreach pin [$inst getITerms] {
      if {[$pin isInputSignal] && [$pin getNet] ne "NULL"} {
        lappend inputs [$pin getNet]
      }
    }
    odb::dbInst_destroy $inst
    foreach input $inputs {
      remove_tie $input
    }
  }
  odb::dbNet_destroy $net
}

# A chain runs north through the west half of its flops and back south through the east half, so
# that both of its ends lie near the scan ports on the south edge. Chains that ended at the north
# edge missed the half-period budget of their scan_out port once the tree was built.
proc stitch {chain flops band} {
  set block [ord::get_db_block]
  set xs [lsort -integer [lmap inst $flops {lindex [$inst getLocation] 0}]]
  set middle [lindex $xs [expr {[llength $xs] / 2}]]
  set keyed {}
  foreach inst $flops {
    lassign [$inst getLocation] x y
    set row [expr {$y / $band}]
    if {$x < $middle} {
      lappend keyed [list $row [expr {$row % 2 ? -$x : $x}] [$inst getName] $inst]
    } else {
      lappend keyed [list [expr {1000000 - $row}] [expr {$row % 2 ? $x : -$x}] [$inst getName] $inst]
    }
  }
  set ordered [lmap item [lsort -integer -index 0 [lsort -integer -index 1 [lsort -index 2 $keyed]]] {lindex $item 3}]
  set domain [lmap inst $flops {$inst getName}]
  while {[llength $ordered] > 1 && [first_stage [lindex $ordered end] $domain]} {
    set ordered [linsert [lrange $ordered 0 end-1] 0 [lindex $ordered end]]
  }

  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  if {[$scan_in getNet] eq "NULL"} {
    $scan_in connect [odb::dbNet_create $block "scan_in_$chain"]
  }
  set previous [$scan_in getNet]
  foreach inst $ordered {
    set si [$inst findITerm SI]
    if {[$si getNet] ne "NULL"} {
      $si disconnect
    }
    $si connect $previous
    set previous [output_net $inst]
  }

  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  set tied [$scan_out getNet]
  $scan_out connect $previous
  if {$tied ne "NULL"} {
    remove_tie $tied
  }
  puts "scan chain $chain: [llength $ordered] flops, [[lindex $ordered 0] getName] to [[lindex $ordered end] getName]"
}

set core_flops [scan_flops clk_core]
set ring_flops [scan_flops clk_ring]
set all_flops [lsearch -all -inline -glob [lmap inst [$block getInsts] {[$inst getMaster] getName}] SDF*]
if {[llength $core_flops] + [llength $ring_flops] != [llength $all_flops]} {
  error "[llength $all_flops] scan flops, of which [llength $core_flops] on clk_core and [llength $ring_flops] on clk_ring"
}
set by_x [lmap item [lsort -integer -index 0 [lmap inst $core_flops {list [lindex [$inst getLocation] 0] $inst}]] {lindex $item 1}]
set slice [expr {int(ceil([llength $by_x] / 4.0))}]
for {set chain 0} {$chain < 4} {incr chain} {
  stitch $chain [lrange $by_x [expr {$chain * $slice}] [expr {($chain + 1) * $slice - 1}]] $band
}
stitch 4 $ring_flops $band

# port buffers
# Every input gets a buffer at its pin. Repair had left the load_data ports straight on the skid
# buffer's logic, which sign-off fails.
buffer_ports -inputs

# electrical repair
# scan_en sits under case analysis in the functional constraints, so its tree needs -case_ports
set_max_fanout $::env(MAX_FANOUT) [current_design]
estimate_parasitics -placement
repair_design -case_ports

# timing repair at both slow corners
detailed_placement
estimate_parasitics -placement
repair_timing -setup
detailed_placement
check_placement

save_design 5_place
write_verilog -remove_cells $::env(TAP_CELL) $::env(BUILD)/5_place.v
