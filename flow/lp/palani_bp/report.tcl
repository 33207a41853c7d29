source flow/palani_bp/report.tcl
