.PHONY: tap-table tap-table-bad

# TAP instruction table from the interface chapter, checked against the RTL
tap-table:
	tclsh scripts/tap_table.tcl

tap-table-bad:
	tclsh scripts/tap_table_bad.tcl
