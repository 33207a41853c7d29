source flow/palani_bp/floorplan.tcl

# pins of the earlier release
# The pin placer follows the netlist, so a new netlist moves pins. Every pin is put back where
# release 1.0 placed it and 1.1 kept it, and the stage is written again.
proc reference_pin {name layer x1 y1 x2 y2} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL"} {
    error "the reference has a pin $name that the netlist lacks"
  }
  foreach bpin [$bterm getBPins] {
    odb::dbBPin_destroy $bpin
  }
  set bpin [odb::dbBPin_create $bterm]
  odb::dbBox_create $bpin [[ord::get_db_tech] findLayer $layer] $x1 $y1 $x2 $y2
  $bpin setPlacementStatus PLACED
  incr ::reference_pins
}
set ::reference_pins 0
source $::env(PIN_REFERENCE)
set signal_ports [llength [lsearch -all -inline -not -regexp [lmap bterm [[ord::get_db_block] getBTerms] {$bterm getSigType}] {POWER|GROUND}]]
if {$::reference_pins != $signal_ports} {
  error "$::reference_pins pins placed from $::env(PIN_REFERENCE), the netlist has $signal_ports"
}
puts "pins: $::reference_pins placed from $::env(PIN_REFERENCE)"

save_design 2_floorplan
