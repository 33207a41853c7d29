source flow/palani_bp/scan_swap.tcl
