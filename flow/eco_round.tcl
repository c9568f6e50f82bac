# The timing ECO's first round, in a session of its own between detailed
# routing and the fill: eco.tcl repairs with extracted parasitics, but the
# nets that it changes are timed by estimate until they are routed, so one
# round leaves part of the repair undone (pass-7: setup -0.238 ns before its
# routing, -0.907 ns after). The fill step's hook runs the second round on
# what this one wrote. Two detailed_route runs in one session crashed in pin
# access on pass-7, hence a session a round.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_route.odb 5_1_grt.sdc
source [file join [file dirname [info script]] eco.tcl]
orfs_write_db $::env(RESULTS_DIR)/5_2_route.odb
# make reads this mark, since the log's pipe hides the session's exit status
set mark [open $::env(RESULTS_DIR)/5_2_route_eco_1.done w]
puts $mark "eco round 1 written to 5_2_route.odb"
close $mark
