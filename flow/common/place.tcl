set ::corners {ss ss_cap ff}
source $::env(FLOW_SCRIPTS)/setup.tcl
load_design 4_scan
read_sdc $::env(FUNC_SDC)
define_corner_scenes
set_wire_parasitics
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_dont_use $::env(DONT_USE_CELLS)

# sizing keeps each cell's threshold voltage, so the SLVT share stays as synthesis left it
set_opt_config -keep_sizing_vt 1

# global placement
global_placement -timing_driven -density $::env(PLACE_DENSITY)

# scan chains
# flops are ordered along a serpentine over bands of 20 rows and cut into equal chains.
# SDFH has only QN, so every flop inverts the shift data
set block [ord::get_db_block]
set band [expr {20 * [[[lindex [$block getRows] 0] getSite] getHeight]}]
set scan_flops [lmap pair $::env(SCAN_FLOP_PAIRS) {lindex [split $pair :] 1}]
set flops {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $scan_flops} {
    lassign [$inst getLocation] x y
    set row [expr {$y / $band}]
    set key [expr {$row % 2 ? -$x : $x}]
    lappend flops [list $row $key [$inst getName] $inst]
  }
}
set flops [lsort -integer -index 0 [lsort -integer -index 1 [lsort -index 2 $flops]]]
set chains $::env(SCAN_CHAINS)
set count [llength $flops]

proc output_net {block inst} {
  set iterm [$inst findITerm QN]
  if {[$iterm getNet] eq "NULL"} {
    $iterm connect [odb::dbNet_create $block "[$inst getName]_scan_qn"]
  }
  return [$iterm getNet]
}

# a net that nothing reads goes, with the buffers and ties that only fed it
proc remove_unread {net} {
  if {[llength [$net getBTerms]] > 0} {
    return
  }
  set driver ""
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      return
    }
    set driver [$iterm getInst]
  }
  set inputs {}
  if {$driver ne "" && [regexp {^(BUF|HB|INV|TIE)} [[$driver getMaster] getName]]} {
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend inputs [$iterm getNet]
      }
    }
    odb::dbInst_destroy $driver
  }
  if {[llength [$net getITerms]] == 0} {
    odb::dbNet_destroy $net
  }
  foreach input $inputs {
    remove_unread $input
  }
}

for {set chain 0} {$chain < $chains} {incr chain} {
  set first [expr {$chain * $count / $chains}]
  set last [expr {($chain + 1) * $count / $chains - 1}]
  set members [lmap flop [lrange $flops $first $last] {lindex $flop 3}]

  # a chain must not end on a synchronizer's first stage, so the last flop that is not
  # one moves to the end
  set tail [llength $members]
  while {[incr tail -1] >= 0 && [string match $::env(SYNCHRONIZER_FIRST_STAGE) [[lindex $members $tail] getName]]} {}
  if {$tail < 0} {
    error "scan chain $chain holds only synchronizer stages"
  }
  set members [concat [lreplace $members $tail $tail] [list [lindex $members $tail]]]

  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  if {[$scan_in getNet] eq "NULL"} {
    $scan_in connect [odb::dbNet_create $block "scan_in\[$chain\]"]
  }
  set previous [$scan_in getNet]
  foreach inst $members {
    [$inst findITerm SI] connect $previous
    set previous [output_net $block $inst]
  }

  # the port was tied low in the netlist, and that tie goes
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  set old [$scan_out getNet]
  $scan_out disconnect
  $scan_out connect $previous
  if {$old ne "NULL"} {
    remove_unread $old
  }
  puts "scan chain $chain: [llength $members] flops, [[lindex $members 0] getName] to [[lindex $members end] getName]"
}

# input buffers
# an input that reaches gates, and not only registers, gets a buffer at its pin, so that no
# port drives logic straight from outside. Repair would size or remove them like any other
# buffer, so they are kept untouched
foreach port [all_inputs -no_clocks] {
  set net [[$block findBTerm [get_full_name $port]] getNet]
  if {$net eq "NULL"} {
    continue
  }
  set gates 0
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] getName] ni $scan_flops} {
      incr gates
    }
  }
  if {$gates > 0} {
    set buffer [insert_buffer -buffer_cell $::env(PORT_BUFFER) -net [$net getName] \
      -buffer_name input_buffer -net_name [get_full_name $port]_buffered]
    set_dont_touch $buffer
  }
}

# electrical repair
# scan_en sits under case analysis in functional mode, so its tree needs -case_ports
set_max_fanout $::env(MAX_FANOUT) [current_design]
estimate_parasitics -placement
repair_design -case_ports

# timing repair
detailed_placement
estimate_parasitics -placement
repair_timing -setup
detailed_placement
check_placement

save_design 5_place
write_verilog -remove_cells $::env(TAP_CELL) $::env(BUILD)/5_place.v
