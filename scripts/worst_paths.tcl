# usage: tclsh scripts/worst_paths.tcl [SIGNOFF_FOLDER]   (default build/signoff/rodna_dcd)
# The worst setup and hold path of each mode and corner, as sign-off timed
# them: from each timing/MODE/CORNER/sta.tsv, the row of least slack among
# register, macro and port checks (setup, recovery and output setup for the
# late side; hold, removal and output hold for the early side), with its
# endpoint and startpoint. It prints a table for a run record and judges
# nothing; a missing table or an unparsed slack row fails.

set root [file dirname [file dirname [file normalize [info script]]]]
set folder [expr {[llength $argv] ? [lindex $argv 0] : [file join $root build signoff rodna_dcd]}]

proc stop {message} {
  puts "worst_paths: FAIL $message"
  exit 2
}

set tables [lsort [glob -nocomplain [file join $folder timing * * sta.tsv]]]
if {![llength $tables]} {
  stop "no timing/MODE/CORNER/sta.tsv under $folder"
}
puts [format "%-8s %-17s %-5s %8s  %s" mode corner side slack "endpoint <- startpoint"]
foreach table $tables {
  set corner [file tail [file dirname $table]]
  set mode [file tail [file dirname [file dirname $table]]]
  set worst [dict create]
  set file [open $table]
  while {[gets $file line] >= 0} {
    set fields [split $line \t]
    if {[lindex $fields 0] ne "slack"} continue
    lassign $fields - minmax kind - slack endpoint startpoint
    if {![string is double -strict $slack]} {
      close $file
      stop "unparsed slack row in $table: $line"
    }
    set side [expr {$minmax eq "max" ? "setup" : "hold"}]
    if {![dict exists $worst $side] || $slack < [lindex [dict get $worst $side] 0]} {
      dict set worst $side [list $slack $kind $endpoint $startpoint]
    }
  }
  close $file
  foreach side {setup hold} {
    if {![dict exists $worst $side]} {
      stop "no $side rows in $table"
    }
    lassign [dict get $worst $side] slack kind endpoint startpoint
    puts [format "%-8s %-17s %-5s %+8.3f  %s <- %s (%s)" $mode $corner $side $slack $endpoint $startpoint $kind]
  }
}
