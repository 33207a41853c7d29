source flow/common/report.tcl
