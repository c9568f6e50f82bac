set mode capture
source [file join [file dirname [file normalize [info script]]] common.tcl]
