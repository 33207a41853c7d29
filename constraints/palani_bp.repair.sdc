# scan_en during layout repair
# The functional constraints hold scan_en at 0, which hides its buffer tree and the shift paths into
# the scan inputs. Layout repair reads this file after them, so that the tree gets slew repair and
# the shift paths get hold repair. Sign-off times scan_en in shift mode.
unset_case_analysis [get_ports scan_en]
# scan_en changes only between shift and capture, with the clocks slowed to the tester's rate, so its
# setup paths are left out here. Its hold paths are still repaired.
set_false_path -setup -from [get_ports scan_en]
