# The timing ECO's third round, on the routed and filled database. The second
# round leaves its own changes timed by estimate until they are routed; pass-11 ended it at +0.025 ns before routing and -0.166 ns
# after, on two endpoints. The round starts from the fill stage's database each
# time, so that a rerun does not stack rounds.
source [file join [file dirname [info script]] eco_load.tcl]
eco_load 5_route_pre_eco.odb
remove_fillers
# a round that finds nothing to repair makes no edit
set ::env(ECO_SKIP_CLEAN) 1
source [file join [file dirname [info script]] eco.tcl]

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
orfs_write_db $::env(RESULTS_DIR)/5_route.odb
set mark [open $::env(RESULTS_DIR)/5_route_eco_3.done w]
puts $mark "eco round 3 written to 5_route.odb"
close $mark
