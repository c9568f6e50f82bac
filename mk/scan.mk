.PHONY: scan-shift scan-shift-bad

# scan shift on the final database, or on ODB=...
scan-shift:
	tclsh scripts/scan_shift.tcl

scan-shift-bad:
	tclsh scripts/scan_shift_bad.tcl
