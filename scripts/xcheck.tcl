#!/usr/bin/env tclsh
# usage: tclsh scripts/xcheck.tcl ?-build FOLDER? ?-netlist FILE? ?design files...?
# Icarus run of the testbench with four-state values. After reset no control
# output may be X or Z. Icarus cannot build the RTL's packed-array parameters,
# so the synthesized netlist is run instead whenever the RTL does not build.

set root [file normalize [file join [file dirname [info script]] ..]]
cd $root

set build [file join build xcheck]
set netlist [file join build flow results ihp-sg13g2 rodna_dcd base 1_2_yosys.v]
set design {}
while {[llength $argv] > 0} {
  set argv [lassign $argv option]
  switch -- $option {
    -build {set argv [lassign $argv build]}
    -netlist {set argv [lassign $argv netlist]}
    default {lappend design $option}
  }
}
file mkdir $build

proc fail {message} {
  puts "xcheck: $message"
  puts "XCHECK FAIL"
  exit 1
}

# design files
if {[llength $design] == 0} {
  set handle [open design.json]
  set text [read $handle]
  close $handle
  regexp {"files"\s*:\s*\[([^\]]*)\]} $text -> list
  set design [regexp -all -inline {rtl/[\w.]+\.s?v} $list]
}

# kit models of the memory macros
set library $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set models {}
foreach size {256x64 256x48 256x32} {
  lappend models $library/sg13g2_sram/verilog/RM_IHPSG13_1P_${size}_c2_bm_bist.v
}
lappend models $library/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v

set program [file join $build rodna_dcd_tb.vvp]
set log [file join $build xcheck.log]
file delete -force $program $log

# the RTL first
set source "RTL"
if {[catch {exec iverilog -g2012 -DFUNCTIONAL -o $program -s rodna_dcd_tb {*}$design {*}$models tb/rodna_dcd_tb.sv >& $log}]} {
  puts "xcheck: the RTL does not build under Icarus, see $log"

  # copied first, because the flow may rewrite it while Icarus reads
  if {![file exists $netlist]} {
    fail "no synthesized netlist at $netlist"
  }
  set copy [file join $build netlist.v]
  file copy -force $netlist $copy
  set source "netlist $netlist"
  set cells [list $library/sg13g2_stdcell/verilog/sg13g2_udp.v $library/sg13g2_stdcell/verilog/sg13g2_stdcell.v]
  file delete -force $program
  if {[catch {exec iverilog -g2012 -DFUNCTIONAL -o $program -s rodna_dcd_tb rtl/rodna_pkg.sv $copy {*}$cells {*}$models tb/rodna_dcd_tb.sv >>& $log}]} {
    if {![file exists $program]} {
      fail "the netlist does not build under Icarus either, see $log"
    }
  }
}
puts "xcheck: running the $source"

# scan_en and scan_in are held low by the bench
catch {exec vvp -n $program +test=xcheck >>& $log}
set handle [open $log]
set output [read $handle]
close $handle

set errors [regexp -all -line -inline {^ERROR .*$} $output]
foreach line [lrange $errors 0 4] {
  puts $line
}
if {[regexp -line {^BENCH PASS$} $output] && ![regexp -line {^BENCH FAIL$} $output] && [llength $errors] == 0} {
  puts "XCHECK PASS ($source)"
  exit 0
}
fail "the $source failed, see $log"
