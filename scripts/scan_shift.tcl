#!/usr/bin/env tclsh
# usage: tclsh scripts/scan_shift.tcl
# Shifts patterns through the eight chains of a gate-level netlist written from
# the database. Environment: ODB (database), NETLIST (netlist to simulate
# instead of one written from ODB), ORDER (chain order to check instead of the
# one traced in ODB), SCAN_BUILD (build folder), ORDER_OUT (where the chain
# order goes after a pass), SEED, THREADS.

set root [file normalize [file join [file dirname [info script]] ..]]
cd $root

set title "scan shift"
source scripts/final_netlist.tcl

set database [final_database]
set build [file normalize [setting SCAN_BUILD build/scan/run]]
set seed [setting SEED 1]
set order_out [file normalize [setting ORDER_OUT build/scan/chain_order.txt]]
set threads [setting THREADS 3]

need_tools {openroad yosys verilator timeout}
set srams [sram_models]
need_kit_files [concat [slow_liberty] $srams]

file delete -force $build
file delete -force $order_out
file mkdir $build

# netlist and chain order from the database
set netlist [file join $build rodna_dcd.v]
set order [file join $build chain_order.txt]
final_netlist $database $netlist $threads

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

set cells [file join $build sg13g2_cells.v]
set own_models [cell_models $cells]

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

# simulation
set objects [file join $build obj]
run "verilator build" 1800 [file join $build verilator.log] \
  verilator {*}[verilator_options scan_shift_tb $threads $objects] +incdir+$build \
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
