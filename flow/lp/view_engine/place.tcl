source flow/common/place.tcl
