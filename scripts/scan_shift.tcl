#!/usr/bin/env tclsh
# usage: tclsh scripts/scan_shift.tcl
# Shifts patterns through the eight chains of a gate-level netlist written from
# the database. Environment: ODB (database), NETLIST (netlist to simulate
# instead of one written from ODB), ORDER (chain order to check instead of the
# one traced in ODB), SCAN_BUILD (build folder), ORDER_OUT (where the chain
# order goes after a pass), SEED, THREADS.

set root [file normalize [file join [file dirname [info script]] ..]]
cd $root

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set database [file normalize [setting ODB build/flow/results/ihp-sg13g2/rodna_dcd/base/6_final.odb]]
set build [file normalize [setting SCAN_BUILD build/scan/run]]
set seed [setting SEED 1]
set order_out [file normalize [setting ORDER_OUT build/scan/chain_order.txt]]
set threads [setting THREADS 3]

proc fail {message} {
  puts "scan shift: $message"
  puts "scan shift: FAIL"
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
  puts "scan shift: $step, [expr {[clock seconds] - $start}] s"
}

foreach tool {openroad yosys verilator timeout} {
  if {[auto_execok $tool] eq ""} {
    fail "$tool is not installed"
  }
}
if {![info exists ::env(PDK_ROOT)]} {
  fail "PDK_ROOT is not set"
}
set library $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set liberty $library/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
set srams {}
foreach size {256x64 256x48 256x32} {
  lappend srams $library/sg13g2_sram/verilog/RM_IHPSG13_1P_${size}_c2_bm_bist.v
}
lappend srams $library/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
foreach file [concat $liberty $srams] {
  if {![file readable $file]} {
    fail "missing kit file $file"
  }
}

file delete -force $build
file delete -force $order_out
file mkdir $build

# netlist and chain order from the database
set netlist [file join $build rodna_dcd.v]
set order [file join $build chain_order.txt]
if {[info exists ::env(NETLIST)] && $::env(NETLIST) ne ""} {
  if {![file readable $::env(NETLIST)]} {
    fail "no netlist at $::env(NETLIST)"
  }
  file copy $::env(NETLIST) $netlist
  puts "scan shift: netlist $::env(NETLIST)"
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

if {[info exists ::env(ORDER)] && $::env(ORDER) ne ""} {
  if {![file readable $::env(ORDER)]} {
    fail "no chain order at $::env(ORDER)"
  }
  file copy $::env(ORDER) $order
  puts "scan shift: chain order $::env(ORDER)"
} else {
  if {![file readable $database]} {
    fail "no database at $database"
  }
  set log [file join $build chain_order.log]
  set start [clock seconds]
  set status [catch {exec env ODB=$database OUT=$order timeout 600 \
    openroad -exit -no_init -no_splash -threads $threads scripts/chain_order.tcl >& $log}]
  puts "scan shift: chain order from $database, [expr {[clock seconds] - $start}] s"
  set handle [open $log]
  set text [read $handle]
  close $handle
  foreach line [regexp -all -inline -line {^chain order: .*$} $text] {
    puts "  $line"
  }
  if {$status || ![file exists $order]} {
    fail "no chain order from $database, see $log"
  }
}

# cell models: functions from the Liberty, own models for the clock gate the Liberty gives as a state table
set own_models [lsort [glob -nocomplain tb/sg13g2_*.sv]]
set own_cells [lmap file $own_models {file rootname [file tail $file]}]
if {[llength $own_cells] == 0} {
  fail "no cell models in tb/"
}
set cells [file join $build sg13g2_cells.v]
run "cell models" 300 [file join $build cells.log] \
  yosys -q -p "read_liberty -ignore_miss_func $liberty; delete $own_cells; opt_clean; write_verilog -noattr $cells"

# one probe a flop or latch, in the order of the chain order file
set handle [open $order]
set probes {}
while {[gets $handle line] >= 0} {
  if {[string match #* $line] || [string match "chain *" $line] || [string trim $line] eq ""} continue
  set fields [regexp -all -inline {\S+} $line]
  if {[llength $fields] != 7} {
    close $handle
    fail "chain order line not understood: $line"
  }
  lassign $fields chain position stage polarity instance cell clock
  if {$clock eq "-"} continue
  set name [string map {\\ {}} $instance]
  lappend probes "assign probe_value\[[llength $probes]\] = dut.\\$name .Q;"
}
close $handle
if {[llength $probes] == 0} {
  fail "no flop in $order"
}
set handle [open [file join $build scan_probes.svh] w]
puts $handle "localparam int PROBES = [llength $probes];"
puts $handle "logic probe_value \[PROBES\];"
puts $handle [join $probes \n]
close $handle

# simulation; -O1 builds faster than Verilator's default -Os and runs as fast
set objects [file join $build obj]
run "verilator build" 1800 [file join $build verilator.log] \
  verilator --binary --timing -j $threads -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD \
  -MAKEFLAGS "OPT_FAST=-O1 OPT_SLOW=-O1 OPT_GLOBAL=-O1" \
  --top-module scan_shift_tb -DFUNCTIONAL +incdir+tb +incdir+$build -Mdir $objects \
  $cells {*}$own_models {*}$srams $netlist tb/scan_shift_tb.sv
set log [file join $build scan_shift.log]
set start [clock seconds]
set status [catch {exec timeout 900 [file join $objects Vscan_shift_tb] +order=$order +seed=$seed >& $log}]
puts "scan shift: simulation, [expr {[clock seconds] - $start}] s"
set handle [open $log]
set text [read $handle]
close $handle
foreach line [lrange [regexp -all -inline -line {^ERROR .*$} $text] 0 19] {
  puts "  $line"
}
foreach line [regexp -all -inline -line {^(?:chain .*|\d+ element checks.*)$} $text] {
  puts "  $line"
}
if {$status || ![regexp -line {^SCAN SHIFT PASS$} $text] || [regexp -line {^(ERROR |SCAN SHIFT FAIL)} $text]} {
  fail "simulation failed, see $log"
}

# the order file's own lengths against those the marker measured
set handle [open $order]
set headers [regexp -all -inline -line {^chain \d+ .*$} [read $handle]]
close $handle
if {[llength $headers] != 8} {
  fail "[llength $headers] chain header lines in $order, not 8"
}
set lengths {}
foreach header $headers {
  if {![regexp {^chain (\d+) \S+ \S+ length (\d+) lockup \S+$} $header -> chain length]} {
    fail "chain header not understood: $header"
  }
  if {![regexp -line "^chain $chain: length \\d+, measured (\\d+)," $text -> measured]} {
    fail "the simulation reports no length for chain $chain, see $log"
  }
  if {$measured != $length} {
    fail "chain $chain: the order file gives $length flops, the simulation measured $measured"
  }
  lappend lengths $length
}

file mkdir [file dirname $order_out]
file copy -force $order $order_out
puts "scan shift: chain order in $order_out"
puts "scan shift: PASS ([join $lengths {, }] flops)"
