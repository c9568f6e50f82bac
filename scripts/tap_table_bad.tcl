#!/usr/bin/env tclsh
# usage: tclsh scripts/tap_table_bad.tcl
# Runs tap_table.tcl on spoiled copies of the interface chapter and the RTL,
# each of which must fail with its own message.

set root [file normalize [file join [file dirname [info script]] ..]]
cd $root

proc fail {message} {
  puts "tap table bad inputs: $message"
  puts "tap table bad inputs: FAIL"
  exit 1
}

set build [file normalize build/testprog/bad_table]
file delete -force $build
file mkdir $build

proc read_file {path} {
  set handle [open $path]
  set text [read $handle]
  close $handle
  return $text
}

# a copy of a file with one text replaced by another, which must be found exactly once
proc spoil {source name old new} {
  set text [read_file $source]
  set first [string first $old $text]
  if {$first < 0 || [string first $old $text [expr {$first + 1}]] >= 0} {
    fail "$name: the text to change is not found exactly once in $source"
  }
  set path [file join $::build $name [file tail $source]]
  file mkdir [file dirname $path]
  set handle [open $path w]
  puts -nonewline $handle [string replace $text $first [expr {$first + [string length $old] - 1}] $new]
  close $handle
  return $path
}

# an RTL folder whose one file is spoiled
proc spoil_rtl {name file old new} {
  set folder [file join $::build $name rtl]
  file mkdir $folder
  foreach source [glob rtl/*.sv] {
    file copy -force $source $folder
  }
  file rename -force [spoil rtl/$file $name $old $new] [file join $folder $file]
  return $folder
}

set document doc/interface.rst
set cases [list \
  missing_document [list DOC=[file join $build none.rst]] {cannot read} \
  status_code [list DOC=[spoil $document status_code "   * - ``0101``\n     - BIST_STATUS" "   * - ``0110``\n     - BIST_STATUS"]] \
    {instruction BIST_STATUS is 0101 in the RTL, 0110 in the table} \
  macro_order [list DOC=[spoil $document macro_order "     - ``os_1``\n" "     - ``os_0``\n"]] \
    {bit 12 is os_1 in group 4 in the RTL, os_0 in group 4 in the table} \
  start_bits [list DOC=[spoil $document start_bits "     - ``0000001000``" "     - ``0000000100``"]] \
    {step start: TDI 0000000100, the codes and lengths give 0000001000} \
  short_wait [list DOC=[spoil $document short_wait "   * - wait\n     - 3,200" "   * - wait\n     - 2,900"]] \
    {the wait of 2900 TCK is shorter than} \
  lost_cell [list DOC=[spoil $document lost_cell "   * - 14\n     - ``fail``\n     -\n" "   * - 14\n     - ``fail``\n"]] \
    {row with 3 cells} \
  status_length [list RTL=[spoil_rtl status_length rodna_tap.sv "logic \[15:0\] status_shift;" "logic \[16:0\] status_shift;"]] \
    {the BIST_STATUS register is 17 bits in the RTL, 16 in the table} \
  new_instruction [list RTL=[spoil_rtl new_instruction rodna_tap.sv "  localparam logic \[3:0\] IR_BYPASS" "  localparam logic \[3:0\] IR_SAMPLE = 4'b0001;\n  localparam logic \[3:0\] IR_BYPASS"]] \
    {instruction SAMPLE of the RTL is not in the table} \
  collar_swap [list RTL=[spoil_rtl collar_swap rodna_dcd.sv ".fail (bist_macro_fail\[9\])" ".fail (bist_macro_fail\[8\])"]] \
    {bist_macro_fail[8] is driven by both cq_2 and cq_3}]

set failed_as_expected 0
foreach {name settings message} $cases {
  set status [catch {exec env OUT=[file join $build $name.txt] {*}$settings tclsh scripts/tap_table.tcl 2>@1} output]
  set handle [open [file join $build $name.log] w]
  puts $handle $output
  close $handle
  if {!$status || ![regexp -line {^tap table: FAIL$} $output] || [file exists [file join $build $name.txt]]} {
    puts "tap table bad inputs: $name passed, see [file join $build $name.log]"
  } elseif {[string first $message $output] < 0} {
    puts "tap table bad inputs: $name failed without \"$message\", see [file join $build $name.log]"
  } else {
    incr failed_as_expected
    puts "tap table bad inputs: $name failed as expected"
  }
}

set total [expr {[llength $cases] / 3}]
if {$failed_as_expected != $total} {
  fail "$failed_as_expected of $total bad inputs failed as expected"
}
puts "tap table bad inputs: PASS ($total of $total failed as expected)"
