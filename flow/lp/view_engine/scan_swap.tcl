source flow/common/scan_swap.tcl
