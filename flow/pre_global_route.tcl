# the layer adjustments are set again, since the flow applies them only at the floorplan
source [file join $::env(RODNA_ROOT) flow fastroute.tcl]
source [file join $::env(RODNA_ROOT) flow macro_antennas.tcl]
