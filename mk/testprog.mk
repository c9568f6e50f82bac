.PHONY: tap-table tap-table-bad final-bist final-bist-fault final-bist-bad testprog

# TAP instruction table from the interface chapter, checked against the RTL
tap-table:
	tclsh scripts/tap_table.tcl

tap-table-bad:
	tclsh scripts/tap_table_bad.tcl

# BIST started and read through the TAP on the final database, or on ODB=...
FAULT_MACRO ?= hv

final-bist: tap-table
	tclsh scripts/final_bist.tcl

final-bist-fault: tap-table
	FAULT=$(FAULT_MACRO) tclsh scripts/final_bist.tcl

final-bist-bad: tap-table
	tclsh scripts/final_bist_bad.tcl

# test program data and the exit simulations, after sign-off
testprog:
	tclsh scripts/run_steps.tcl scan-shift tap-table final-bist final-bist-fault scan-shift-fast
