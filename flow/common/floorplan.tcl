source $::env(FLOW_SCRIPTS)/setup.tcl

read_verilog $::env(BUILD)/1_synth.v
link_design $::env(DESIGN)
read_sdc $::env(FUNC_SDC)

# core size
# utilization counts standard cells after the scan swap and the SRAMs over the core
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set scan_twin [dict create]
foreach pair $::env(SCAN_FLOP_PAIRS) {
  lassign [split $pair :] flop scan
  dict set scan_twin $flop [[ord::get_db] findMaster $scan]
}
set cell_area 0.0
set macro_area 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    lappend macros $inst
    continue
  }
  if {[dict exists $scan_twin [$master getName]]} {
    set twin [dict get $scan_twin [$master getName]]
    set area [expr {double([$twin getWidth]) * [$twin getHeight] / $dbu / $dbu}]
  }
  set cell_area [expr {$cell_area + $area}]
}
set core_area [expr {($cell_area + $macro_area) * 100.0 / $::env(CORE_UTILIZATION)}]

foreach lib [[ord::get_db] getLibs] {
  if {[set site [$lib findSite asap7sc7p5t]] ne "NULL"} break
}
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]
set core_width [expr {round(sqrt($core_area / $::env(ASPECT_RATIO)) / $site_width) * $site_width}]
set core_height [expr {round($core_width * $::env(ASPECT_RATIO) / $row_height) * $row_height}]
set margin $::env(CORE_MARGIN)
puts [format "floorplan: cells %.1f um2, macros %.1f um2, core %.3f x %.3f um" \
  $cell_area $macro_area $core_width $core_height]

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 [expr {$core_width + 2 * $margin}] [expr {$core_height + 2 * $margin}]] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

# SRAMs
# the row of SRAMs lines the north edge of the core. In name order the first half holds
# buffer 0, so SRAMs k and k + 4 are one bank of both buffers and share a channel that
# their pin edges face: the west one mirrored (MY), the east one upright (R0). Pairs stand
# back to back, and the channels share out the width that is left
set names [lsort -dictionary [lmap inst $macros {$inst getName}]]
set macros [lmap name $names {$block findInst $name}]
set pairs [expr {[llength $macros] / 2}]
set macro_width [[[lindex $macros 0] getMaster] getWidth]
set macro_height [expr {double([[[lindex $macros 0] getMaster] getHeight]) / $dbu}]

# the SRAMs' supply bars run to their back edges, where the neighbour's obstruction begins,
# so backs stand one halo apart. Positions are whole database units, since a sliver of
# 1 nm between two backs is a spacing fault on every layer
set back_gap [expr {round($::env(MACRO_HALO) * $dbu)}]
set core_width_units [expr {round($core_width * $dbu)}]
set channel [expr {($core_width_units - 2 * $pairs * $macro_width - ($pairs - 1) * $back_gap) / $pairs}]

# SRAM pins sit on M4 tracks, so the row's bottom edge is put on the M4 pitch below the core's top
set m4_pitch [expr {double([[[ord::get_db_tech] findLayer M4] getPitch]) / $dbu}]
set top [expr {floor(($margin + $core_height - $macro_height) / $m4_pitch) * $m4_pitch}]
set margin_units [expr {round($margin * $dbu)}]
for {set pair 0} {$pair < $pairs} {incr pair} {
  set west [expr {$margin_units + $pair * (2 * $macro_width + $channel + $back_gap)}]
  set east [expr {$west + $macro_width + $channel}]
  place_macro -macro_name [[lindex $macros $pair] getName] \
    -location [list [expr {double($west) / $dbu}] $top] -orientation MY
  place_macro -macro_name [[lindex $macros [expr {$pair + $pairs}]] getName] \
    -location [list [expr {double($east) / $dbu}] $top] -orientation R0
}
foreach inst $macros {
  $inst setPlacementStatus FIRM
}
puts [format "floorplan: %d SRAM pairs, channels %.3f um, backs %.3f um apart" \
  $pairs [expr {double($channel) / $dbu}] [expr {double($back_gap) / $dbu}]]

# taps
tapcell -tapcell_master $::env(TAP_CELL) -endcap_master $::env(TAP_CELL) \
  -distance $::env(TAP_DISTANCE) \
  -halo_width_x $::env(MACRO_HALO) -halo_width_y $::env(MACRO_HALO)

# pins
# signal pins run along the south edge from its west end, one group after the other
set layer [[ord::get_db_tech] findLayer $::env(PIN_LAYER)]
set track [expr {double([$layer getPitch]) / $dbu}]
set offset [expr {double([$layer getOffset]) / $dbu}]
set pitch $::env(PIN_PITCH)
set x [expr {$offset + ceil(($margin + 2.0 - $offset) / $track) * $track}]
foreach group $::env(PIN_GROUPS) {
  set ports {}
  foreach pattern $group {
    set matched [lsort -dictionary [lmap port [get_ports $pattern] {get_full_name $port}]]
    lappend ports {*}$matched
  }
  foreach port $ports {
    place_pin -pin_name $port -layer $::env(PIN_LAYER) -location [list $x 0] -force_to_die_boundary
    set x [expr {$x + $pitch}]
  }
  set x [expr {$x + 8 * $pitch}]
}

save_design 2_floorplan
