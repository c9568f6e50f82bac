set mode mbist
source [file join [file dirname [file normalize [info script]]] common.tcl]
