#!/usr/bin/env tclsh
# usage: tclsh scripts/final_bist.tcl
# Environment: ODB (database), NETLIST (netlist to simulate instead of one
# written from ODB), TABLE (TAP table), FAULT (macro whose model reads a stuck
# bit), EXPECT (macro the status must name, FAULT by default), RUN (name of the
# run), BIST_BUILD (build folder), THREADS.

set root [file normalize [file join [file dirname [info script]] ..]]
cd $root

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set database [file normalize [setting ODB build/flow/results/ihp-sg13g2/rodna_dcd/base/6_final.odb]]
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

proc fail {message} {
  puts "final bist: $message"
  puts "final bist: FAIL"
  exit 1
}

# runs a tool with a time limit, its output into a log
proc run {step limit log args} {
  set start [clock seconds]
  set status [catch {exec timeout $limit {*}$args >& $log} message]
  if {$status} {
    set handle [open $log]
    set lines [split [string trimright [read $handle]] \n]
    close $handle
    foreach line [lrange $lines end-9 end] {
      puts "  $line"
    }
    fail "$step failed, see $log"
  }
  puts "final bist: $step, [expr {[clock seconds] - $start}] s"
}

foreach tool {openroad yosys verilator timeout md5sum} {
  if {[auto_execok $tool] eq ""} {
    fail "$tool is not installed"
  }
}
if {![info exists ::env(PDK_ROOT)]} {
  fail "PDK_ROOT is not set"
}
set library $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set liberty $library/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
set core_model $library/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
foreach file [list $liberty $core_model] {
  if {![file readable $file]} {
    fail "missing kit file $file"
  }
}
if {![file readable $table]} {
  fail "no TAP table at $table (make tap-table writes it)"
}
file mkdir $build

# netlist from the database
set netlist [file join $build rodna_dcd.v]
if {[info exists ::env(NETLIST)] && $::env(NETLIST) ne ""} {
  if {![file readable $::env(NETLIST)]} {
    fail "no netlist at $::env(NETLIST)"
  }
  file copy -force $::env(NETLIST) $netlist
  puts "final bist: netlist $::env(NETLIST)"
} else {
  if {![file readable $database]} {
    fail "no database at $database"
  }
  set script [file join $build write_netlist.tcl]
  set handle [open $script w]
  puts $handle "read_db {$database}"
  # fillers, decaps, antenna diodes and taps have no function
  puts $handle {set physical {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    if {[regexp {^(CORE_SPACER|CORE_ANTENNACELL|CORE_WELLTAP|ENDCAP)} [$master getType]]} {
      lappend physical [$master getName]
    }
  }
}}
  puts $handle "write_verilog -remove_cells \$physical {$netlist}"
  close $handle
  run "netlist from $database" 600 [file join $build write_netlist.log] \
    openroad -exit -no_init -no_splash -threads $threads $script
}

# cell models: functions from the Liberty, own models for the clock gate the Liberty gives as a state table
set own_models [lsort [glob -nocomplain tb/sg13g2_*.sv]]
set own_cells [lmap file $own_models {file rootname [file tail $file]}]
set fault_models [lsort [glob -nocomplain tb/sram_fault_256x*.sv]]
if {[llength $own_cells] == 0 || [llength $fault_models] != 3} {
  fail "cell or macro models missing in tb/"
}
set cells [file join $build sg13g2_cells.v]
run "cell models" 300 [file join $build cells.log] \
  yosys -q -p "read_liberty -ignore_miss_func $liberty; delete $own_cells; opt_clean; write_verilog -noattr $cells"

# the build is kept while its sources and options are the same
set sources [concat $cells $own_models $core_model $fault_models $netlist tb/final_bist_tb.sv]
set objects [file join $build obj]
set options [list --binary --timing -j $threads -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD \
  -MAKEFLAGS "OPT_FAST=-O1 OPT_SLOW=-O1 OPT_GLOBAL=-O1" --top-module final_bist_tb -DFUNCTIONAL +incdir+tb -Mdir $objects]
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
  # -O1 builds faster than Verilator's default -Os and runs as fast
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
set handle [open $log]
set text [read $handle]
close $handle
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
