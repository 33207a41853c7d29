source flow/lp/common/final.tcl
