source flow/lp/common/recover.tcl
