source flow/palani_bp/pdn.tcl
