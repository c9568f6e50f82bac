# the flow reads a copy of this file from its results folder
set mode flow
set constraints [file dirname [file normalize [info script]]]
if {[info exists ::env(RODNA_ROOT)]} {
  set constraints $::env(RODNA_ROOT)/constraints
}
source $constraints/common.tcl
