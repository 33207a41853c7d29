source flow/common/picture.tcl
