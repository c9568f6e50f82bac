.PHONY: scan-shift scan-shift-bad scan-shift-fast scan-shift-fast-bad

# scan shift on the final database, or on ODB=...
scan-shift:
	tclsh scripts/scan_shift.tcl

scan-shift-bad:
	tclsh scripts/scan_shift_bad.tcl

# the same shift with the fast corner's delays, from sign-off's fast SPEF or SPEF_FAST=...
scan-shift-fast:
	tclsh scripts/scan_shift_fast.tcl

scan-shift-fast-bad:
	tclsh scripts/scan_shift_fast_bad.tcl
