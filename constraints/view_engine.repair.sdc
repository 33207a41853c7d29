# scan_en during layout repair
# the functional constraints hold scan_en at 0, which hides its buffer tree and the shift
# paths that start at it. Layout repair reads this file after them, so that the tree gets
# slew repair and the paths into SE get hold repair. Sign-off times scan_en in shift mode
unset_case_analysis [get_ports scan_en]
set outside [at_mean_arrival clk_core]
set_input_delay {*}$outside -max 0 [get_ports scan_en]
set_input_delay {*}$outside -min 0 [get_ports scan_en]
