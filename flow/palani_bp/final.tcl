source [file join [file dirname [info script]] .. common final.tcl]
