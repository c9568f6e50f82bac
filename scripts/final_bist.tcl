#!/usr/bin/env tclsh
# usage: tclsh scripts/final_bist.tcl
# Environment: ODB (database), NETLIST (netlist to simulate instead of one
# written from ODB), TABLE (TAP table), FAULT (macro whose model reads a stuck
# bit), EXPECT (macro the status must name, FAULT by default), RUN (name of the
# run), BIST_BUILD (build folder), THREADS.

set root [file normalize [file join [file dirname [info script]] ..]]
cd $root

set title "final bist"
source scripts/final_netlist.tcl

set database [final_database]
set table [file normalize [setting TABLE build/testprog/tap_table.txt]]
set build [file normalize [setting BIST_BUILD build/testprog/bist]]
set fault [setting FAULT ""]
if {[info exists ::env(EXPECT)]} {
  set expect $::env(EXPECT)
} else {
  set expect $fault
}
set run [setting RUN [expr {$fault eq "" ? "pass" : "fault_$fault"}]]
set threads [setting THREADS 3]

need_tools {openroad yosys verilator timeout md5sum}
set core_model [sram_core_model]
need_kit_files [list [slow_liberty] $core_model]
if {![file readable $table]} {
  fail "no TAP table at $table (make tap-table writes it)"
}
file mkdir $build

# netlist from the database
set netlist [file join $build rodna_dcd.v]
final_netlist $database $netlist $threads

set cells [file join $build sg13g2_cells.v]
set own_models [cell_models $cells]
set fault_models [lsort [glob -nocomplain tb/sram_fault_256x*.sv]]
if {[llength $fault_models] != 3} {
  fail "macro models missing in tb/"
}

# the build is kept while its sources and options are the same
set sources [concat $cells $own_models $core_model $fault_models $netlist tb/final_bist_tb.sv]
set objects [file join $build obj]
set options [verilator_options final_bist_tb $threads $objects]
set stamp "[exec md5sum {*}$sources tb/rodna_dcd_netlist_ports.svh]\n$options"
set stamp_file [file join $build build.stamp]
set kept 0
if {[file exists $stamp_file] && [file executable [file join $objects Vfinal_bist_tb]]} {
  set handle [open $stamp_file]
  set kept [expr {[read $handle] eq $stamp}]
  close $handle
}
if {$kept} {
  puts "final bist: verilator build kept"
} else {
  file delete -force $stamp_file $objects
  run "verilator build" 1800 [file join $build verilator.log] verilator {*}$options {*}$sources
  set handle [open $stamp_file w]
  puts -nonewline $handle $stamp
  close $handle
}

# simulation
set log [file join $build $run.log]
set arguments [list +table=$table]
if {$fault ne ""} {
  lappend arguments +sram_fault=$fault
}
if {$expect ne ""} {
  lappend arguments +expect_fault=$expect
}
set start [clock seconds]
set status [catch {exec timeout 900 [file join $objects Vfinal_bist_tb] {*}$arguments >& $log}]
puts "final bist: simulation ($run), [expr {[clock seconds] - $start}] s"
set text [read_file $log]
foreach line [regexp -all -inline -line {^(?:ERROR .*|.*BIST.*: TAP reads .*|FIGURE .*)$} $text] {
  puts "  $line"
}
if {$status || ![regexp -line {^FINAL BIST PASS$} $text] || [regexp -line {^(ERROR |FINAL BIST FAIL)} $text]} {
  fail "simulation failed, see $log"
}
if {![regexp -line {^FIGURE bist_cycles (\d+)$} $text -> cycles]} {
  fail "no BIST run length in $log"
}
set what [expr {$expect eq "" ? "every macro passes" : "$expect alone fails"}]
puts "final bist: PASS ($what, $cycles clk_core cycles to done)"
