# power recovery of release 1.2's top
source constraints/palani_bp.func.sdc

# Flat timing counts the port budgets from the mean clock arrival at every register of the
# hierarchy, and the partitions' registers come about 45 ps after the top's. The input paths of
# clk_core then read tighter flat than at the top alone (vox_ready by 41 ps in the build at
# f7f0847), so recovery reads them with that much less budget and keeps the slack they need.
set hierarchy_offset 45
set_input_delay {*}$core -max [expr {375 + $hierarchy_offset}] $load_inputs
set_input_delay {*}$core -max [expr {420 + $hierarchy_offset}] [get_ports vox_ready]
set_input_delay {*}$core -max [expr {468.75 + $hierarchy_offset}] $core_scan_inputs
