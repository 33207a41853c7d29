source flow/palani_bp/views.tcl
