# An extra timing ECO round on a finished run's routed database
# (5_route.odb), run by 'make eco-extra' on a kept build folder: eco.tcl with
# the SRAM branch's trims left as they are (ECO_SRAM_TRIMS=0). Pass-16's
# third round left one repair buffer at 429 fF and five A_CLK pins at 0.59 ns
# of slew, both timed by estimate when that round repaired them.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc
remove_fillers
set ::env(ECO_SRAM_TRIMS) 0
source [file join [file dirname [info script]] eco.tcl]

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
orfs_write_db $::env(RESULTS_DIR)/5_route.odb
set mark [open $::env(RESULTS_DIR)/5_route_eco_extra.done w]
puts $mark "extra eco round written to 5_route.odb"
close $mark
