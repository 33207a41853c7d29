source flow/palani_bp/place.tcl

# scan output gates
# Every scan_out bit is held low outside shift, as release 1.1 made it by ECO: an AND2 with
# scan_en at the end of each chain, where it joins its port. The chains are stitched just above,
# so the stage is written again with the gates.
source flow/eco_outputs/gates.tcl
set ::gate_prefix scan_out_gate_
set block [ord::get_db_block]
set scan_en [[$block findBTerm scan_en] getNet]
set gates {}
foreach bterm [$block getBTerms] {
  if {![regexp {^scan_out\[(\d+)\]$} [$bterm getName] -> chain]} {
    continue
  }
  set net [$bterm getNet]
  set driver [net_driver $net]
  if {$driver eq ""} {
    error "[$bterm getName] has no driver"
  }
  set cells [insert_gate $block $chain $bterm $net $scan_en]
  lassign [$driver getAvgXY] found x y
  foreach cell $cells {
    $cell setLocation $x $y
    $cell setPlacementStatus PLACED
    lappend gates $cell
  }

  # every output keeps a buffer at its pin, as sign-off asks
  set dbu [$block getDbUnitsPerMicron]
  set pin [$bterm getBBox]
  insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -net [get_nets -of_objects [get_ports [$bterm getName]]] \
    -location [list [expr {double([$pin xCenter]) / $dbu}] [expr {double([$pin yCenter]) / $dbu}]] \
    -buffer_name scan_out_buffer_$chain -net_name scan_out_buffered_$chain
}
puts "scan output gates: [llength $gates]"
if {[llength $gates] != 21} {
  error "[llength $gates] scan output gates, the design has 21 chains"
}

estimate_parasitics -placement
repair_design -case_ports
detailed_placement
check_placement

save_design 5_place
write_verilog -remove_cells $::env(TAP_CELL) $::env(BUILD)/5_place.v
