# The timing ECO's fourth round, on the third round's routed and filled
# database (5_route.odb), and the round that 'make eco-extra' runs on a kept
# build folder: eco.tcl with the SRAM branch's trims left as they are
# (ECO_SRAM_TRIMS=0). Pass-16's third round left one repair buffer at 429 fF
# and five A_CLK pins at 0.59 ns of slew, both timed by estimate when that
# round repaired them; one more round on pass-16's database (pass-16e) passed
# electrical. ECO_MARK names the mark that make reads.
source [file join [file dirname [info script]] eco_load.tcl]
eco_load 5_route.odb
remove_fillers
set ::env(ECO_SRAM_TRIMS) 0
set ::env(ECO_TREE_TRIMS) 0
# a round that finds nothing to repair makes no edit
set ::env(ECO_SKIP_CLEAN) 1
source [file join [file dirname [info script]] eco.tcl]

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
orfs_write_db $::env(RESULTS_DIR)/5_route.odb
set mark [open $::env(RESULTS_DIR)/$::env(ECO_MARK).done w]
puts $mark "eco round $::env(ECO_MARK) written to 5_route.odb"
close $mark
