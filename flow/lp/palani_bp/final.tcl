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

# fill
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

save_design 8_final
write_verilog -remove_cells [concat $::env(TAP_CELL) $::env(FILL_CELLS)] $::env(BUILD)/8_final.v
