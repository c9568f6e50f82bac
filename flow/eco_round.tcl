# The timing ECO's first and second rounds, each in a session of its own
# between detailed routing and the fill (ECO_MARK names the round's mark):
# eco.tcl repairs with extracted parasitics, but the nets that it changes are
# timed by estimate until they are routed, so one round leaves part of the
# repair undone (pass-7: setup -0.238 ns before its routing, -0.907 ns
# after), and the second round repairs what the first timed by estimate. Two
# detailed_route runs in one session crashed in pin access on pass-7, hence a
# session a round. The second round ran in the fill step's hook up to
# release 1.1; that session has the stage's SDC loaded, and eco.tcl now reads
# the constraints itself once the extraction is in.
source [file join [file dirname [info script]] eco_load.tcl]
eco_load 5_2_route.odb
source [file join [file dirname [info script]] eco.tcl]
orfs_write_db $::env(RESULTS_DIR)/5_2_route.odb
# make reads this mark, since the log's pipe hides the session's exit status
set mark [open $::env(RESULTS_DIR)/$::env(ECO_MARK).done w]
puts $mark "eco round $::env(ECO_MARK) written to 5_2_route.odb"
close $mark
