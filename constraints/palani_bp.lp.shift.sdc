# shift mode of release 1.3's top
source constraints/palani_bp.shift.sdc

# scan_en is timed here like any other input: through the top's buffer tree to the scan flops, the
# clock gates' test enables, the scan_out gates and the partitions' pins
unset_case_analysis [get_ports scan_en]

# The tester sets scan_en against both shift clocks, and chain 4 shifts on clk_ring, so scan_en is
# timed against each register's own clock with the same budget
set_input_delay {*}$ring -max 5000 -add_delay [get_ports scan_en]
set_input_delay {*}$ring -min 0 -add_delay [get_ports scan_en]
# scan_en changes only between shift and capture, so it is no crossing: its clk_core budget does not
# apply to the ring's registers
set_false_path -from [get_clocks clk_core] -through [get_ports scan_en] -to [get_clocks clk_ring]
# nor its clk_ring budget to the core's registers
set_false_path -from [get_clocks clk_ring] -through [get_ports scan_en] -to [get_clocks clk_core]

# Each scan_out bit is its chain's last flop ANDed with scan_en, so scan_en reaches the port through one
# gate, and the two port budgets of 5,000 ps leave that path no time. The tester changes scan_en a
# whole shift period before it strobes scan_out, so the path is timed to the second edge
set scan_outputs [get_ports {scan_out[*]}]
set_multicycle_path -setup 2 -from [get_ports scan_en] -to $scan_outputs
# and its hold check stays at the launching edge
set_multicycle_path -hold 1 -from [get_ports scan_en] -to $scan_outputs
