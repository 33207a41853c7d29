source flow/common/setup.tcl
source flow/lp/common/setup.tcl
