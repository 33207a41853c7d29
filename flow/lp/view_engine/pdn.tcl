source flow/common/pdn.tcl
