#!/usr/bin/env tclsh
# usage: tclsh scripts/run_steps.tcl TARGET...
# Runs each make target in turn, goes on after a failure and ends with the
# count of passed and failed targets.

set passed 0
set failed {}
foreach target $argv {
  puts "=== make $target"
  flush stdout
  if {[catch {exec make $target >@ stdout 2>@ stderr}]} {
    lappend failed $target
    puts "=== make $target: FAIL"
  } else {
    incr passed
    puts "=== make $target: PASS"
  }
  flush stdout
}

if {[llength $failed] > 0} {
  puts "failed targets: [join $failed {, }]"
}
puts "$passed passed, [llength $failed] failed"
exit [expr {[llength $failed] > 0}]
