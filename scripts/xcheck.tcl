#!/usr/bin/env tclsh
# usage: tclsh scripts/xcheck.tcl ?design files...?
# Icarus run of the testbench with four-state values. After reset no control
# output may be X or Z. With no arguments the design files come from design.json.

set root [file normalize [file join [file dirname [info script]] ..]]
cd $root

set build [file join build bench xcheck]
file mkdir $build

# design files
if {[llength $argv] > 0} {
  set design $argv
} else {
  set handle [open design.json]
  set text [read $handle]
  close $handle
  regexp {"files"\s*:\s*\[([^\]]*)\]} $text -> list
  set design [regexp -all -inline {rtl/[\w.]+\.s?v} $list]
}

# kit models of the memory macros
set models {}
foreach size {256x64 256x48 256x32} {
  lappend models $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_${size}_c2_bm_bist.v
}

set program [file join $build rodna_dcd_tb.vvp]
set log [file join $build xcheck.log]
file delete -force $program
if {[catch {exec iverilog -g2012 -o $program -s rodna_dcd_tb {*}$design {*}$models tb/rodna_dcd_tb.sv >& $log}]} {
  puts "xcheck: the bench does not build under Icarus, see $log"
  puts "XCHECK FAIL"
  exit 1
}

catch {exec vvp -n $program +test=xcheck >>& $log}
set handle [open $log]
set output [read $handle]
close $handle

set errors [regexp -all -line -inline {^ERROR .*$} $output]
foreach line [lrange $errors 0 4] {
  puts $line
}
if {[regexp -line {^BENCH PASS$} $output] && ![regexp -line {^BENCH FAIL$} $output]} {
  puts "XCHECK PASS"
  exit 0
}
puts "xcheck: see $log"
puts "XCHECK FAIL"
exit 1
