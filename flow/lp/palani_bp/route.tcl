source flow/palani_bp/route.tcl
