source flow/common/route.tcl
