source $::env(FLOW_SCRIPTS)/setup.tcl
read_verilog $::env(BUILD)/1_synth.v
link_design palani_bp
read_sdc $::env(FUNC_SDC)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc microns {value} {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}
proc snap_up {value grid} {
  return [expr {ceil($value / $grid - 1e-6) * $grid}]
}
proc snap_down {value grid} {
  return [expr {floor($value / $grid + 1e-6) * $grid}]
}

# partition array
set engine_master [[ord::get_db] findMaster view_engine]
set engine_width [microns [$engine_master getWidth]]
set engine_height [microns [$engine_master getHeight]]
set channel 12.0
set array_width [expr {2 * $engine_width + $channel}]
set array_height [expr {2 * $engine_height + $channel}]

# outline
# The keep-out (30 um, centred at 0.4 W) must clear the array by 4 um, and the array sits 2 um from the
# east edge, so 0.4 W + 15 + 4 <= W - 2 - array width.
set edge_margin 2.0
set keepout_size 30.0
set keepout_clearance 4.0
set core_margin 1.08
set site_width 0.054
set row_height 0.27
set aspect 1.3
set width_for_keepout [expr {($array_width + $edge_margin + $keepout_size / 2 + $keepout_clearance) / 0.6}]
set width_for_array [expr {$aspect * ($array_height + 2 * $edge_margin)}]
set core_width [snap_up [expr {max($width_for_keepout, $width_for_array) - 2 * $core_margin}] $site_width]

# Partition positions snap to 0.432 um in x (a multiple of the M5 pitch and the site width) and to rows in y,
# always toward a narrower channel, and place_macro then puts their pins on track. Snapping can push
# the array west, so the die widens a site at a time until the keep-out still clears it.
set pin_grid 0.432
while {1} {
  set die_width [expr {$core_width + 2 * $core_margin}]
  set east_x [snap_down [expr {$die_width - $edge_margin - $engine_width}] $pin_grid]
  set west_x [snap_up [expr {$east_x - $channel - $engine_width}] 0.048]
  if {0.4 * $die_width + $keepout_size / 2 + $keepout_clearance <= $west_x} {
    break
  }
  set core_width [expr {$core_width + $site_width}]
}
set core_height [snap_up [expr {$die_width / $aspect - 2 * $core_margin}] $row_height]
set die_height [expr {$core_height + 2 * $core_margin}]
puts [format "die %.3f x %.3f um, aspect %.4f, partitions %.3f x %.3f um" \
  $die_width $die_height [expr {$die_width / $die_height}] $engine_width $engine_height]

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

# partitions
# the north row is R0 and the south row MX, so that every copy's pins face the horizontal channel
set south_y [snap_down [expr {($die_height - $array_height) / 2}] $row_height]
set north_y [snap_down [expr {$south_y + $engine_height + $channel}] $row_height]
set channel_low [expr {$south_y + $engine_height}]
set channel_high $north_y

set engines {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "view_engine"} {
    lappend engines [$inst getName]
  }
}
set engines [lsort -dictionary $engines]
if {[llength $engines] != 4} {
  error "expected 4 view_engine instances, found [llength $engines]"
}
set engine_places [list \
  [list $west_x $north_y R0] [list $east_x $north_y R0] \
  [list $west_x $south_y MX] [list $east_x $south_y MX]]
foreach name $engines place $engine_places {
  lassign $place x y orientation
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation
}

# sram placement
proc instances_of {master_name} {
  set names {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend names [$inst getName]
    }
  }
  return [lsort -dictionary $names]
}
set sram_grid 2.16

# The control-point SRAMs stand in one column near the west edge, two above and two below the band where
# the load stream enters, mirrored so that their pins face east into the strip.
set control_srams [instances_of fakeram_256x64]
set control_master [[ord::get_db] findMaster fakeram_256x64]
set control_height [microns [$control_master getHeight]]
set control_x [snap_up [expr {$core_margin + 4.0}] $site_width]
set load_band 36.0
set control_gap 4.32
set middle [expr {($channel_low + $channel_high) / 2}]
set control_places [list \
  [expr {$middle + $load_band / 2 + $control_height + $control_gap}] \
  [expr {$middle + $load_band / 2}] \
  [expr {$middle - $load_band / 2 - $control_height}] \
  [expr {$middle - $load_band / 2 - 2 * $control_height - $control_gap}]]
foreach name $control_srams y $control_places {
  place_macro -macro_name $name -location [list $control_x [snap_down $y $sram_grid]] -orientation MY
}

# The accumulator SRAMs stand below the hub at the west mouth of the horizontal channel, facing each other
# across a gap that holds the read-modify-write logic.
set accum_srams [instances_of fakeram_256x128]
set accum_master [[ord::get_db] findMaster fakeram_256x128]
set accum_width [microns [$accum_master getWidth]]
set accum_height [microns [$accum_master getHeight]]
set accum_gap 16.0
set accum_top [expr {$channel_low - 2.0}]
set accum_y [snap_down [expr {$accum_top - $accum_height}] $sram_grid]
set accum_east_x [snap_down [expr {$west_x - 4.0 - $accum_width}] $site_width]
set accum_west_x [snap_down [expr {$accum_east_x - $accum_gap - $accum_width}] $site_width]
place_macro -macro_name [lindex $accum_srams 0] -location [list $accum_west_x $accum_y] -orientation MY
place_macro -macro_name [lindex $accum_srams 1] -location [list $accum_east_x $accum_y] -orientation R0

foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus FIRM
  }
}

# monitor keep-out
set keepout_x [expr {0.4 * $die_width - $keepout_size / 2}]
set keepout_y [expr {0.6 * $die_height - $keepout_size / 2}]
set keepout_box [list \
  [expr {round($keepout_x * $dbu)}] [expr {round($keepout_y * $dbu)}] \
  [expr {round(($keepout_x + $keepout_size) * $dbu)}] [expr {round(($keepout_y + $keepout_size) * $dbu)}]]
odb::dbBlockage_create $block {*}$keepout_box
foreach layer_name {M1 M2 M3 M4} {
  odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer_name] {*}$keepout_box
}

# rows, taps and end caps
cut_rows -halo_width_x 1.08 -halo_width_y 0.54

# cut_rows leaves rows under placement blockages, and the rails that follow them would be M1 and M2
# metal inside the keep-out, so split every row that crosses it
lassign $keepout_box keepout_x1 keepout_y1 keepout_x2 keepout_y2
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box xMax] <= $keepout_x1 || [$box xMin] >= $keepout_x2
      || [$box yMax] <= $keepout_y1 || [$box yMin] >= $keepout_y2} {
    continue
  }
  set site [$row getSite]
  set step [$row getSpacing]
  lassign [$row getOrigin] origin_x origin_y
  set sites [$row getSiteCount]
  set left_sites [expr {int(floor(($keepout_x1 - $origin_x) / double($step)))}]
  set right_first [expr {int(ceil(($keepout_x2 - $origin_x) / double($step)))}]
  set name [$row getName]
  set orientation [$row getOrient]
  set direction [$row getDirection]
  odb::dbRow_destroy $row
  if {$left_sites > 0} {
    odb::dbRow_create $block ${name}_west $site $origin_x $origin_y $orientation $direction $left_sites $step
  }
  if {$right_first < $sites} {
    odb::dbRow_create $block ${name}_east $site [expr {$origin_x + $right_first * $step}] $origin_y \
      $orientation $direction [expr {$sites - $right_first}] $step
  }
}

tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x 1.08 -halo_width_y 0.54

# pins
# The voxel stream leaves at the east end of the horizontal channel, whose 12 um hold too few M4
# tracks for its 132 pins, so pins take M6 as well as M4 on the side edges.
proc port_names {pattern} {
  return [lmap port [get_ports $pattern] {get_name $port}]
}
set load_low [expr {$middle - $load_band / 2}]
set load_high [expr {$middle + $load_band / 2}]
set_io_pin_constraint -pin_names [port_names {load_*}] -region [format "left:%.3f-%.3f" $load_low $load_high]
set_io_pin_constraint -pin_names [port_names {vox_*}] \
  -region [format "right:%.3f-%.3f" [expr {$channel_low - 4.0}] [expr {$channel_high + 4.0}]]
set strip_east [expr {$west_x - $keepout_clearance}]
set_io_pin_constraint -pin_names [concat [port_names {ring_*}] clk_ring rst_ring_n] \
  -region [format "top:%.3f-%.3f" [expr {0.25 * $strip_east}] [expr {0.75 * $strip_east}]]
set top_chains {}
foreach port [port_names {scan_in* scan_out*}] {
  regexp {\[(\d+)\]} $port -> chain
  if {$chain < 5} {
    lappend top_chains $port
  }
}
set_io_pin_constraint -pin_names [concat clk_core rst_core_n scan_en $top_chains] \
  -region [format "bottom:%.3f-%.3f" [expr {0.25 * $strip_east}] [expr {0.95 * $strip_east}]]

# The partitions' chains 5 to 20 leave straight below the scan pins of their own column, and their
# wires cross the south row on M7. From the west strip the wires from the east column ran about 250 um,
# and from the foot of the vertical channel those to the west column about 220 um, which missed the
# functional budget of half a period once the tree was built.
set scan_edges {}
foreach mterm [$engine_master getMTerms] {
  if {[string match scan_* [$mterm getName]]} {
    set box [$mterm getBBox]
    lappend scan_edges [microns [$box xMin]] [microns [$box xMax]]
  }
}
set scan_low [expr {[tcl::mathfunc::min {*}$scan_edges] - 6.0}]
set scan_high [expr {[tcl::mathfunc::max {*}$scan_edges] + 6.0}]
foreach column_x [list $west_x $east_x] engine_pair {{0 2} {1 3}} {
  set ports {}
  foreach engine $engine_pair {
    for {set chain [expr {5 + 4 * $engine}]} {$chain < 9 + 4 * $engine} {incr chain} {
      lappend ports "scan_in\[$chain\]" "scan_out\[$chain\]"
    }
  }
  set_io_pin_constraint -pin_names $ports \
    -region [format "bottom:%.3f-%.3f" [expr {$column_x + $scan_low}] [expr {$column_x + $scan_high}]]
}
place_pins -hor_layers {M4 M6} -ver_layers {M5 M7}

save_design 2_floorplan
