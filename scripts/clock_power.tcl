# usage: tclsh scripts/clock_power.tcl [SIGNOFF_FOLDER]
# The clock network's power by kind of cell, from sign-off's own power run
# (power/instances.tsv and report.json in the folder, by default
# build/signoff/rodna_dcd): the tree's buffers, the delay cells that balance
# it, the clock gates, the multiplexers and port buffers, and the SRAM clock
# branch. Each instance's figure is sign-off's: its internal power and the
# switching of the net that it drives, wire and sink pins included, so the
# switching column is the clock nets' wires and the sink pins' load (the
# registers' clock pins among them); the registers' own internal clock power
# stays in sign-off's sequential group.
# It judges nothing.
set root [file dirname [file dirname [file normalize [info script]]]]
set folder [expr {[llength $argv] ? [lindex $argv 0] : [file join $root build signoff rodna_dcd]}]
set table [file join $folder power instances.tsv]
if {![file readable $table]} {
  puts "clock_power: FAIL cannot read $table"
  exit 2
}
set file [open $table]
set lines [split [string trim [read $file]] \n]
close $file
set header [split [lindex $lines 0] \t]
set columns [dict create]
for {set i 0} {$i < [llength $header]} {incr i} {
  dict set columns [string tolower [lindex $header $i]] $i
}
proc column {names} {
  global columns header
  foreach name $names {
    if {[dict exists $columns $name]} {
      return [dict get $columns $name]
    }
  }
  puts "clock_power: FAIL no column [join $names { or }] in the header: $header"
  exit 2
}
set at_instance [column {instance name inst}]
set at_cell [column {cell master ref_name lib_cell}]
set at_total [column {total_w}]
set at_internal [column {internal_w}]
set at_switching [column {switching_w}]
set at_leakage [column {leakage_w}]

# kinds by name and cell, in order; the first that matches
set kinds {
  {clock gates}              {{^sg13g2_s?lgcp} {}}
  {multiplexers}             {{^sg13g2_mux2} {_clock_mux}}
  {delay cells (balance)}    {{} {^clkbuf_(sram_)?pad_}}
  {SRAM clock branch}        {{} {^(sram_clock_|clkbuf_repeater_)}}
  {test clock delay cells}   {{} {^test_clock_fabric_delay_}}
  {tree buffers}             {{} {^(clkbuf_|clkload|delaybuf_)}}
}
set sums [dict create]
set counts [dict create]
set total 0.0
foreach line [lrange $lines 1 end] {
  set fields [split $line \t]
  set name [lindex $fields $at_instance]
  set cell [lindex $fields $at_cell]
  set values {}
  foreach at [list $at_total $at_internal $at_switching $at_leakage] {
    set value [lindex $fields $at]
    if {![string is double -strict $value]} {
      puts "clock_power: FAIL unparsed line: $line"
      exit 2
    }
    lappend values [expr {$value * 1000.0}]
  }
  set total [expr {$total + [lindex $values 0]}]
  foreach {kind patterns} $kinds {
    lassign $patterns cell_pattern name_pattern
    if {($cell_pattern ne "" && [regexp $cell_pattern $cell] && ($name_pattern eq "" || [regexp $name_pattern $name])) ||
        ($cell_pattern eq "" && [regexp $name_pattern $name])} {
      set old [expr {[dict exists $sums $kind] ? [dict get $sums $kind] : {0.0 0.0 0.0 0.0}}]
      dict set sums $kind [lmap a $old b $values {expr {$a + $b}}]
      dict incr counts $kind
      break
    }
  }
}
set clock {0.0 0.0 0.0 0.0}
puts [format "  %-26s %6s %9s %9s %9s %9s" kind cells "total mW" internal switching leakage]
foreach {kind patterns} $kinds {
  set value [expr {[dict exists $sums $kind] ? [dict get $sums $kind] : {0.0 0.0 0.0 0.0}}]
  set count [expr {[dict exists $counts $kind] ? [dict get $counts $kind] : 0}]
  set clock [lmap a $clock b $value {expr {$a + $b}}]
  puts [format "  %-26s %6d %9.2f %9.2f %9.2f %9.3f" $kind $count {*}$value]
}
puts [format "  %-26s %6s %9.2f %9.2f %9.2f %9.3f" "clock network" "" {*}$clock]
puts [format "clock network %.2f mW of %.2f mW (%.1f%%), by the instances' own figures; its switching part is the clock nets' wires and sink pins" \
  [lindex $clock 0] $total [expr {100.0 * [lindex $clock 0] / $total}]]
