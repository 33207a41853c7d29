# a database written by sign-off holds its own technology and cells
if {[info exists ::env(DROP_SELF_CONTAINED)] && $::env(DROP_SELF_CONTAINED)} {
  read_db $::env(DROP_DB)
  foreach lib [concat $::env(LIBS_TT) $::env(MACRO_LIBS_TT)] {
    read_liberty $lib
  }
} else {
  set ::corners {tt}
  source $::env(FLOW_SCRIPTS)/setup.tcl
  if {[file extension $::env(DROP_DB)] eq ".def"} {
    read_def $::env(DROP_DB)
  } else {
    read_db $::env(DROP_DB)
  }
}
read_sdc $::env(FUNC_SDC)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set net $::env(DROP_NET)
set out $::env(DROP_OUT)
file mkdir [file dirname $out]

# mesh under study
# The routed database's grid is removed and built again from another mesh file. Signal wires
# stay, and pdngen does not avoid them, which the drop does not depend on.
if {[info exists ::env(DROP_MESH)] && $::env(DROP_MESH) ne ""} {
  foreach name {VDD VSS} {
    foreach wire [[$block findNet $name] getSWires] {
      odb::dbSWire_destroy $wire
    }
  }
  set_voltage_domain -name CORE -power VDD -ground VSS
  source $::env(DROP_MESH)
  pdngen
}

# sheet and cut resistances
# M1 to M7 take the kit's resistance per micron at minimum width, M8 and M9 take M7's, and
# each cut its own value. DROP_IDEAL names layers whose resistance is taken as nearly zero, to
# find the share of the drop that each layer carries.
set ohms {M1 1.268 M2 0.832 M3 0.654 M4 0.487 M5 0.463 M6 0.380 M7 0.401 M8 0.401 M9 0.401
  V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3}
set ideal [expr {[info exists ::env(DROP_IDEAL)] ? $::env(DROP_IDEAL) : ""}]
dict for {layer value} $ohms {
  if {$layer in $ideal} {
    set value 1e-5
  }
  [$tech findLayer $layer] setResistance $value
}

# powers
foreach inst [$block getInsts] {
  switch [[$inst getMaster] getName] {
    view_engine { set_pdnsim_inst_power -inst [$inst getName] -power [expr {$::env(ENGINE_POWER_MW) * 1e-3}] }
    fakeram_256x64 { set_pdnsim_inst_power -inst [$inst getName] -power 2.0e-3 }
    fakeram_256x128 { set_pdnsim_inst_power -inst [$inst getName] -power 3.5e-3 }
  }
}

# bumps
# Each rail's bumps stand 50 um apart, VDD from (12.5, 12.5) um and VSS 25 um east, and each
# feeds the M9 strap under its 16 um pad at points 2 um apart. The top's own M9 pins would feed
# the grid over the whole length of every strap, so they become plain wires, and the bumps
# become the net's only pin.
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set width [expr {double([$die xMax] - [$die xMin]) / $dbu}]
set height [expr {double([$die yMax] - [$die yMin]) / $dbu}]
set first [expr {$net eq "VDD" ? 12.5 : 37.5}]
set volts [expr {$net eq "VDD" ? 0.7 : 0.0}]
set supply [$block findNet $net]
set wire [odb::dbSWire_create $supply ROUTED]
foreach port [$supply getBTerms] {
  foreach pin [$port getBPins] {
    foreach box [$pin getBoxes] {
      odb::dbSBox_create $wire [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] STRIPE
    }
    odb::dbBPin_destroy $pin
  }
}
set port [lindex [$supply getBTerms] 0]
set pin [odb::dbBPin_create $port]
set m9 [$tech findLayer M9]
set half [expr {round(0.8 * $dbu)}]
for {set x $first} {$x + 8 < $width} {set x [expr {$x + 50}]} {
  for {set y 12.5} {$y + 8 < $height} {set y [expr {$y + 50}]} {
    for {set point -8} {$point <= 8} {incr point 2} {
      set px [expr {round($x * $dbu)}]
      set py [expr {round(($y + $point) * $dbu)}]
      odb::dbBox_create $pin $m9 [expr {$px - $half}] [expr {$py - $half}] [expr {$px + $half}] [expr {$py + $half}]
    }
  }
}
$pin setPlacementStatus FIRM

set_pdnsim_net_voltage -net $net -voltage $volts
# the currents of every grid segment, when asked for, take as long again to write
if {[info exists ::env(DROP_CURRENTS)] && $::env(DROP_CURRENTS)} {
  analyze_power_grid -net $net -voltage_file $out.voltage.csv -enable_em -em_outfile $out.current.csv
} else {
  analyze_power_grid -net $net -voltage_file $out.voltage.csv
}
