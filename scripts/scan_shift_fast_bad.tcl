#!/usr/bin/env tclsh
# usage: tclsh scripts/scan_shift_fast_bad.tcl
# Runs scan_shift_fast.tcl on bad inputs made from the database, each of which
# must fail. ODB and SPEF_FAST as for scan_shift_fast.tcl.

set root [file normalize [file join [file dirname [info script]] ..]]
cd $root

set title "scan shift fast bad inputs"
source scripts/final_netlist.tcl

set database [final_database]
set parasitics [fast_parasitics]
set build [file normalize build/scan/fast_bad]
file delete -force $build
file mkdir $build

# the good SDF, netlist and chain order
set source [file join $build source]
file mkdir $source
if {[catch {exec env ODB=$database SPEF=$parasitics OUT=$source \
    openroad -exit -no_init -no_splash -threads [setting THREADS 3] scripts/scan_sdf.tcl >& [file join $build scan_sdf.log]}]} {
  fail "no SDF from the good database, see [file join $build scan_sdf.log]"
}
set order [file join $build order.txt]
if {[catch {exec env ODB=$database OUT=$order openroad -exit -no_init -no_splash \
    scripts/chain_order.tcl >& [file join $build order.log]}]} {
  fail "no chain order from the good database, see [file join $build order.log]"
}
set late [lindex [regexp -all -inline -line {^3 \d+ 600 0 \S+ sg13g2_sdfrbpq_\d \S+$} [read_file $order]] 0]
if {$late eq ""} {
  fail "no flop at stage 600 of chain 3"
}
set late [string map {\\ {}} [lindex $late 4]]

set good [read_file [file join $source fast.sdf]]

# the clock of the flop at stage 600 of chain 3 arrives 1.5 ns late, so the bit
# before it races through
set lines [split $good \n]
set found -1
set index 0
foreach line $lines {
  if {[regexp {^(\s*\(INTERCONNECT \S+ )(\S+)\.CLK \(([-0-9.]+)::([-0-9.]+)\) \(([-0-9.]+)::([-0-9.]+)\)\)$} $line -> head load a b c d] &&
      [string map {\\ {}} $load] eq $late} {
    set shifted [lmap value [list $a $b $c $d] {format %.3f [expr {$value + 1.5}]}]
    lset lines $index [format {%s%s.CLK (%s::%s) (%s::%s))} $head $load {*}$shifted]
    set found $index
    break
  }
  incr index
}
if {$found < 0} {
  fail "no clock interconnect to $late in the SDF"
}
set handle [open [file join $build late_clock.sdf] w]
puts -nonewline $handle [join $lines \n]
close $handle

# a clock-to-output line of a scan flop cut short
set cut [regsub {(\n\s*\(IOPATH CLK Q \([-0-9.:]+\)) \([-0-9.:]+\)\)} $good {\1 (0.2} ]
if {$cut eq $good} {
  fail "no clock-to-output line in the SDF"
}
set handle [open [file join $build cut_line.sdf] w]
puts -nonewline $handle $cut
close $handle

# a hold delay cell of a chain left off the shift cells
set delay_cell [lindex [regexp -all -inline -line {^\d+ \d+ \d+ [01] (\S+) sg13g2_dlygate\w+ -$} [read_file $order]] 1]
if {$delay_cell eq ""} {
  fail "no delay cell on the chains"
}
set delay_cell [string map {\\ {}} $delay_cell]
set kept {}
foreach line [split [string trim [read_file [file join $source shift_cells.txt]]] \n] {
  if {[lindex $line 0] ne $delay_cell} {
    lappend kept $line
  }
}
set handle [open [file join $build dropped_cell.txt] w]
puts $handle [join $kept \n]
close $handle

set inputs [list NETLIST=[file join $source rodna_dcd.v] SHIFT_CELLS=[file join $source shift_cells.txt]]
set cases [list \
  missing_parasitics [list SPEF_FAST=[file join $build none.spef]] {no file at} \
  cut_line [concat SDF=[file join $build cut_line.sdf] $inputs] {not understood} \
  late_clock [concat SDF=[file join $build late_clock.sdf] $inputs] {ERROR chain 3: scan_out} \
  dropped_cell [list SDF=[file join $source fast.sdf] NETLIST=[file join $source rodna_dcd.v] \
    SHIFT_CELLS=[file join $build dropped_cell.txt]] {have no delays}]

set failed_as_expected 0
foreach {name settings message} $cases {
  set folder [file join $build $name]
  set start [clock seconds]
  set status [catch {exec env SCAN_BUILD=$folder ODB=$database SPEF_FAST=$parasitics {*}$settings tclsh scripts/scan_shift_fast.tcl 2>@1} output]
  set seconds [expr {[clock seconds] - $start}]
  set handle [open [file join $build $name.log] w]
  puts $handle $output
  close $handle
  set other_chains [regexp -all -inline -line {^  ERROR chain [0-24-7]: .*$} $output]
  if {!$status || ![regexp -line {^scan shift fast: FAIL$} $output]} {
    puts "scan shift fast bad inputs: $name passed, see [file join $build $name.log]"
  } elseif {[string first $message $output] < 0} {
    puts "scan shift fast bad inputs: $name failed without \"$message\", see [file join $build $name.log]"
  } elseif {[llength $other_chains]} {
    puts "scan shift fast bad inputs: $name failed on other chains too, see [file join $build $name.log]"
  } else {
    incr failed_as_expected
    puts "scan shift fast bad inputs: $name failed as expected, $seconds s"
  }
}

set total [expr {[llength $cases] / 3}]
if {$failed_as_expected != $total} {
  fail "$failed_as_expected of $total bad inputs failed as expected"
}
puts "scan shift fast bad inputs: PASS ($total of $total failed as expected)"
