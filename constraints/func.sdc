set mode func
source [file join [file dirname [file normalize [info script]]] common.tcl]
