#!/usr/bin/env tclsh
# usage: tclsh scripts/final_bist_bad.tcl
# Runs final_bist.tcl on bad inputs, each of which must fail. ODB and TABLE as
# for final_bist.tcl.

set root [file normalize [file join [file dirname [info script]] ..]]
cd $root

proc fail {message} {
  puts "final bist bad inputs: $message"
  puts "final bist bad inputs: FAIL"
  exit 1
}

if {[info exists ::env(TABLE)] && $::env(TABLE) ne ""} {
  set table [file normalize $::env(TABLE)]
} else {
  set table [file normalize build/testprog/tap_table.txt]
}
set build [file normalize build/testprog/bad_bist]
file delete -force $build
file mkdir $build
if {![file readable $table]} {
  fail "no TAP table at $table (make tap-table writes it)"
}
set handle [open $table]
set good [read $handle]
close $handle

# a copy of the table with one line changed
proc doctor {name pattern replacement} {
  set text [regsub -line $pattern $::good $replacement]
  if {$text eq $::good} {
    fail "$name: the table has no line matching $pattern"
  }
  set path [file join $::build $name.txt]
  set handle [open $path w]
  puts -nonewline $handle $text
  close $handle
  return $path
}

# each case: environment, then a line its log must hold
set cases [list \
  fault_unexpected [list FAULT=hv EXPECT=] {BIST_STATUS over the TAP c400, expected 8000} \
  fault_missing [list FAULT= EXPECT=hv] {BIST_STATUS over the TAP 8000, expected c400} \
  fault_elsewhere [list FAULT=hv EXPECT=os_0] {BIST_STATUS over the TAP c400, expected c800} \
  short_wait [list TABLE=[doctor short_wait {^step wait \d+ } {step wait 2900 }]] {BIST_STATUS over the TAP 2000, expected 8000} \
  no_start [list TABLE=[doctor no_start {^step start .*$} {step start 10 1100000110 0000111100 xxxx1000xx}]] {running never seen} \
  run_length [list TABLE=[doctor run_length {^bist_cycles \d+$} {bist_cycles 19000}]] {the TAP table gives 19000}]

set failed_as_expected 0
foreach {name settings message} $cases {
  set start [clock seconds]
  set status [catch {exec env RUN=$name TABLE=$table {*}$settings tclsh scripts/final_bist.tcl 2>@1} output]
  set seconds [expr {[clock seconds] - $start}]
  set handle [open [file join $build $name.log] w]
  puts $handle $output
  close $handle
  set log [file join build/testprog/bist $name.log]
  set text ""
  if {[file readable $log]} {
    set handle [open $log]
    set text [read $handle]
    close $handle
  }
  if {!$status || ![regexp -line {^final bist: FAIL$} $output]} {
    puts "final bist bad inputs: $name passed, see [file join $build $name.log]"
  } elseif {[string first $message $text] < 0} {
    puts "final bist bad inputs: $name failed without \"$message\", see $log"
  } else {
    incr failed_as_expected
    puts "final bist bad inputs: $name failed as expected, $seconds s"
  }
}

set total [expr {[llength $cases] / 3}]
if {$failed_as_expected != $total} {
  fail "$failed_as_expected of $total bad inputs failed as expected"
}
puts "final bist bad inputs: PASS ($total of $total failed as expected)"
