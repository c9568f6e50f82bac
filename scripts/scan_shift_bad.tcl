#!/usr/bin/env tclsh
# usage: tclsh scripts/scan_shift_bad.tcl
# Makes bad inputs from the database in build/scan/bad and runs scan_shift.tcl
# on each. Every run must fail, and on the chains that were spoiled.

set root [file normalize [file join [file dirname [info script]] ..]]
cd $root

if {[info exists ::env(ODB)] && $::env(ODB) ne ""} {
  set database [file normalize $::env(ODB)]
} else {
  set database [file normalize build/flow/results/ihp-sg13g2/rodna_dcd/base/6_final.odb]
}
set build [file normalize build/scan/bad]
file delete -force $build
file mkdir $build

proc fail {message} {
  puts "scan shift bad inputs: $message"
  puts "scan shift bad inputs: FAIL"
  exit 1
}

if {![file readable $database]} {
  fail "no database at $database"
}

# chain order of the good database
set good_order [file join $build good_order.txt]
if {[catch {exec env ODB=$database OUT=$good_order openroad -exit -no_init -no_splash -threads 3 \
    scripts/chain_order.tcl >& [file join $build good_order.log]}]} {
  fail "the good database gives no chain order, see [file join $build good_order.log]"
}
set handle [open $good_order]
set order_lines [split [string trimright [read $handle] \n] \n]
close $handle

# first flop of a chain at a stage, as an index into the order lines
proc flop_at {chain stage} {
  set index 0
  foreach line $::order_lines {
    if {![string match #* $line]} {
      lassign [regexp -all -inline {\S+} $line] line_chain position line_stage polarity instance cell clock
      if {$line_chain == $chain && $line_stage == $stage && [string match sg13g2_sdf* $cell]} {
        return $index
      }
    }
    incr index
  }
  fail "no flop at stage $stage of chain $chain"
}

# a copy of the database changed by an OpenROAD script, with its netlist
proc spoil {name edit} {
  set script [file join $::build $name.tcl]
  set handle [open $script w]
  puts $handle "read_db {$::database}"
  puts $handle {set block [ord::get_db_block]}
  puts $handle $edit
  puts $handle "write_db {[file join $::build $name.odb]}"
  puts $handle "write_verilog {[file join $::build $name.v]}"
  close $handle
  if {[catch {exec openroad -exit -no_init -no_splash $script >& [file join $::build $name.tcl.log]}]} {
    fail "cannot make $name.odb, see [file join $::build $name.tcl.log]"
  }
}

proc instance_at {index} {
  return [lindex [regexp -all -inline {\S+} [lindex $::order_lines $index]] 4]
}

# the SCD of one chain 3 flop tied low
spoil broken [string map [list FLOP [instance_at [flop_at 3 600]]] {
  set flop [$block findInst {FLOP}]
  set tie [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_tielo] scan_break_tie]
  set low [odb::dbNet_create $block scan_break_low]
  [$tie findITerm L_LO] connect $low
  [$flop findITerm SCD] disconnect
  [$flop findITerm SCD] connect $low
}]

# a tied-off scan flop whose SCE is moved to the scan enable of a chain flop
spoil untied [string map [list FLOP [instance_at [flop_at 0 1]]] {
  set enable [[[$block findInst {FLOP}] findITerm SCE] getNet]
  foreach inst [$block getInsts] {
    if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} continue
    set tied 0
    foreach iterm [[[$inst findITerm SCE] getNet] getITerms] {
      if {[[[$iterm getInst] getMaster] getName] eq "sg13g2_tielo"} {
        set tied 1
      }
    }
    if {$tied} {
      [$inst findITerm SCE] disconnect
      [$inst findITerm SCE] connect $enable
      break
    }
  }
}]

# the lockup latch bypassed: the flop after it takes the latch's input
set latch [lsearch -regexp $order_lines {^\S+ \S+ \S+ \S+ \S+ sg13g2_dllrq_}]
if {$latch < 0} {
  fail "no lockup latch in the good chain order"
}
spoil no_lockup [string map [list LATCH [instance_at $latch] FLOP [instance_at [expr {$latch + 1}]]] {
  set latch [$block findInst {LATCH}]
  set flop [$block findInst {FLOP}]
  set input [[$latch findITerm D] getNet]
  [$latch findITerm D] disconnect
  [$flop findITerm SCD] disconnect
  [$flop findITerm SCD] connect $input
}]

# chain order with two chain 5 flops swapped, and one chain 2 flop left out and the rest and the header renumbered
set swap [flop_at 5 100]
set first [regexp -all -inline {\S+} [lindex $order_lines $swap]]
set second [regexp -all -inline {\S+} [lindex $order_lines [expr {$swap + 1}]]]
if {![string match sg13g2_sdf* [lindex $second 5]]} {
  fail "the element after stage 100 of chain 5 is no flop"
}
lset order_lines $swap [join [lreplace $first 4 5 {*}[lrange $second 4 5]] " "]
lset order_lines [expr {$swap + 1}] [join [lreplace $second 4 5 {*}[lrange $first 4 5]] " "]
set drop [flop_at 2 300]
set doctored {}
set index 0
foreach line $order_lines {
  if {$index == $drop} {
    incr index
    continue
  }
  set line [regexp -all -inline {\S+} $line]
  if {$index > $drop && [lindex $line 0] eq "2"} {
    lset line 1 [expr {[lindex $line 1] - 1}]
    lset line 2 [expr {[lindex $line 2] - 1}]
  }
  if {[lrange $line 0 1] eq {chain 2}} {
    lset line 5 [expr {[lindex $line 5] - 1}]
  }
  lappend doctored [join $line " "]
  incr index
}
set handle [open [file join $build doctored_order.txt] w]
puts $handle [join $doctored \n]
close $handle

# chain order whose header gives chain 4 one flop more, and one whose header moves the lockup latch
proc header_changed {name pattern replacement} {
  set text [regsub -line $pattern [join $::order_lines \n] $replacement]
  if {$text eq [join $::order_lines \n]} {
    fail "no header line matches $pattern"
  }
  set handle [open [file join $::build $name.txt] w]
  puts $handle $text
  close $handle
}
header_changed header_length {^chain 4 (\S+) (\S+) length (\d+) } {chain 4 \1 \2 length 1291 }
header_changed header_lockup {^chain 7 (\S+) (\S+) length (\d+) lockup \d+$} {chain 7 \1 \2 length \3 lockup 647}

# each case: environment, then the chains its errors must name, or a message it must print
set cases [list \
  missing [list ODB=[file join $build missing.odb]] {} {no database at} \
  broken_database [list ODB=[file join $build broken.odb]] {} {chain order: chain 3 ends on net} \
  untied_flop [list ODB=[file join $build untied.odb]] {} {is on no chain, and its SCE and SCD are not tied low} \
  no_lockup [list ODB=[file join $build no_lockup.odb]] {} {without a lockup latch} \
  broken_netlist [list ODB=$database NETLIST=[file join $build broken.v]] {3} {} \
  doctored_order [list ODB=$database ORDER=[file join $build doctored_order.txt]] {2 5} {} \
  header_length [list ODB=$database ORDER=[file join $build header_length.txt]] {4} {} \
  header_lockup [list ODB=$database ORDER=[file join $build header_lockup.txt]] {7} {}]

set failed_as_expected 0
foreach {name settings chains message} $cases {
  set folder [file join $build $name]
  set start [clock seconds]
  set status [catch {exec env SCAN_BUILD=$folder ORDER_OUT=[file join $folder chain_order_out.txt] {*}$settings tclsh scripts/scan_shift.tcl 2>@1} output]
  set seconds [expr {[clock seconds] - $start}]
  set handle [open [file join $build $name.log] w]
  puts $handle $output
  close $handle
  set reason ""
  if {!$status || ![regexp -line {^scan shift: FAIL$} $output]} {
    set reason "passed"
  } elseif {$message ne "" && [string first $message $output] < 0} {
    set reason "failed without \"$message\""
  } elseif {[llength $chains]} {
    set named {}
    set log [file join $folder scan_shift.log]
    if {[file readable $log]} {
      set handle [open $log]
      foreach {line chain} [regexp -all -inline -line {^ERROR .*?chain (\d+)} [read $handle]] {
        if {$chain ni $named} {
          lappend named $chain
        }
      }
      close $handle
    }
    if {[lsort $named] ne [lsort $chains]} {
      set reason "failed on chains [lsort $named], not on chains $chains"
    }
  }
  if {$reason eq ""} {
    incr failed_as_expected
    puts "scan shift bad inputs: $name failed as expected, $seconds s"
  } else {
    puts "scan shift bad inputs: $name $reason, see [file join $build $name.log]"
  }
}

set total [expr {[llength $cases] / 4}]
if {$failed_as_expected != $total} {
  fail "$failed_as_expected of $total bad inputs failed as expected"
}
puts "scan shift bad inputs: PASS ($total of $total failed as expected)"
