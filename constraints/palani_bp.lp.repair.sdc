# scan_en during layout repair of release 1.3
# The functional constraints hold scan_en at 0, which hides its buffer tree and the shift paths into
# the scan inputs. Layout repair reads this file after them, so that the tree gets slew repair and
# the shift paths get hold repair.
unset_case_analysis [get_ports scan_en]

# Sign-off times scan_en in shift mode against each register's own clock, arriving 5,000 ps after it
# on a 10,000 ps period, which leaves its paths 4,970 ps. clk_ring runs at that period here too. On
# clk_core's period, five cycles less the functional budget of 468.75 ps leave 4,189 ps, so repair
# holds those paths to a little more than sign-off asks, with the hold check at the launching edge.
set_input_delay {*}[at_mean_arrival clk_ring] -max 5000 -add_delay [get_ports scan_en]
set_input_delay {*}[at_mean_arrival clk_ring] -min 0 -add_delay [get_ports scan_en]
# each budget applies to its own clock's registers
set_false_path -from [get_clocks clk_core] -through [get_ports scan_en] -to [get_clocks clk_ring]
# in both directions
set_false_path -from [get_clocks clk_ring] -through [get_ports scan_en] -to [get_clocks clk_core]
# clk_core's registers get five cycles
set_multicycle_path -setup 5 -from [get_ports scan_en] -to [get_clocks clk_core]
# with the hold check at the launching edge
set_multicycle_path -hold 4 -from [get_ports scan_en] -to [get_clocks clk_core]

# scan_en reaches each scan_out port through its AND gate, timed to the second edge as in shift mode
set scan_outputs [get_ports {scan_out[*]}]
set_multicycle_path -setup 2 -from [get_ports scan_en] -to $scan_outputs
# hold at the launching edge
set_multicycle_path -hold 1 -from [get_ports scan_en] -to $scan_outputs

# Every scan_out bit leaves through an AND gate with scan_en, made at placement. In functional mode the gate holds
# the port at 0, and shift runs with the clocks slowed to the tester's rate, so the chain ends' setup paths into the
# gates are left out here. Their hold paths are still repaired.
set scan_out_gates [get_pins -quiet scan_out_gate_*/A]
if {[llength $scan_out_gates] > 0} {
  set_false_path -setup -through $scan_out_gates
}
