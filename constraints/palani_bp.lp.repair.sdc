# scan_en during layout repair of release 1.2
source constraints/palani_bp.repair.sdc

# Every scan_out bit leaves through an AND gate with scan_en, made at placement. In functional mode the gate holds
# the port at 0, and shift runs with the clocks slowed to the tester's rate, so the chain ends' setup paths into the
# gates are left out here, as scan_en's are. Their hold paths are still repaired.
set scan_out_gates [get_pins -quiet scan_out_gate_*/A]
if {[llength $scan_out_gates] > 0} {
  set_false_path -setup -through $scan_out_gates
}
