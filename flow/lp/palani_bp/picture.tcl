source flow/palani_bp/picture.tcl
