source flow/palani_bp/setup.tcl
source flow/lp/common/setup.tcl
