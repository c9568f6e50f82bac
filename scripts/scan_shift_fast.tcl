#!/usr/bin/env tclsh
# usage: tclsh scripts/scan_shift_fast.tcl
# Environment: ODB (database), SPEF_FAST (fast corner parasitics), SDF (an SDF
# to use instead of one written from ODB, with NETLIST and SHIFT_CELLS from the
# same session), SCAN_BUILD (build folder), SEED, THREADS.

set root [file normalize [file join [file dirname [info script]] ..]]
cd $root

set title "scan shift fast"
source scripts/final_netlist.tcl

set database [final_database]
set parasitics [fast_parasitics]
set build [file normalize [setting SCAN_BUILD build/scan/fast]]
set threads [setting THREADS 3]

need_tools {openroad yosys iverilog vvp timeout}
file delete -force $build
file mkdir $build

# SDF, netlist and the cells that carry the shift, from one session
set sdf [file join $build fast.sdf]
set netlist [file join $build rodna_dcd.v]
set cell_list [file join $build shift_cells.txt]
if {[info exists ::env(SDF)] && $::env(SDF) ne ""} {
  foreach {name target} [list SDF $sdf NETLIST $netlist SHIFT_CELLS $cell_list] {
    if {![info exists ::env($name)] || ![file readable $::env($name)]} {
      fail "SDF needs a readable $name"
    }
    file copy $::env($name) $target
  }
  puts "scan shift fast: SDF $::env(SDF)"
} else {
  foreach file [list $database $parasitics] {
    if {![file readable $file]} {
      fail "no file at $file"
    }
  }
  set start [clock seconds]
  if {[catch {exec env ODB=$database SPEF=$parasitics OUT=$build timeout 900 \
      openroad -exit -no_init -no_splash -threads $threads scripts/scan_sdf.tcl >& [file join $build scan_sdf.log]}]} {
    fail "no SDF from $database, see [file join $build scan_sdf.log]"
  }
  puts "scan shift fast: SDF from $database and [file tail $parasitics], [expr {[clock seconds] - $start}] s"
}

set handle [open $cell_list]
foreach line [split [string trim [read $handle]] \n] {
  lassign $line name master
  set shift_master($name) $master
}
close $handle
if {![array size shift_master]} {
  fail "no cells carry the shift in $cell_list"
}

# Icarus takes hours to annotate the whole SDF, since it looks up every entry
# by name across the flat block, and Verilator reads no SDF. So the delays of
# the cells that carry the shift go into the netlist, rise and fall apart and
# at the minimum of each triple. The functional logic runs at zero delay, which
# decides nothing while scan_en is high.
proc picoseconds {triple} {
  if {$triple eq ""} {
    return -1
  }
  if {![regexp {^(-?[0-9.]+)(?::[-0-9.]*:[-0-9.]*)?$} $triple -> low]} {
    fail "SDF delay not understood: ($triple)"
  }
  return [expr {max(0, round(1000.0 * $low))}]
}

proc unescape {name} {
  return [string map {\\ {}} $name]
}

set start [clock seconds]
set handle [open $sdf]
set instance ""
set lines 0
while {[gets $handle line] >= 0} {
  incr lines
  if {[regexp {^\s*\(INSTANCE ?([^)]*)\)\s*$} $line -> name]} {
    set instance [unescape $name]
  } elseif {[regexp {^\s*\(INTERCONNECT (\S+) (\S+) \(([^)]*)\)(?: \(([^)]*)\))?\)\s*$} $line -> from to rise fall]} {
    if {$fall eq ""} {
      set fall $rise
    }
    if {![regexp {^(.*)\.(\w+)$} $to -> load pin]} {
      continue
    }
    set load [unescape $load]
    if {[info exists shift_master($load)]} {
      set wire($load,$pin) [list [picoseconds $rise] [picoseconds $fall]]
    }
  } elseif {[regexp {\(IOPATH (\S+) (\S+) \(([^)]*)\)(?: \(([^)]*)\))?\)} $line -> from to rise fall]} {
    if {[regexp {\) \(\)\)} $line]} {
      set fall ""
    } elseif {$fall eq "" } {
      set fall $rise
    }
    if {[info exists shift_master($instance)] && ![info exists arc($instance,$from,$to)]} {
      set arc($instance,$from,$to) [list [picoseconds $rise] [picoseconds $fall]]
    }
  } elseif {[regexp {^\s*\(HOLD \((posedge|negedge) (\w+)\) \((?:posedge|negedge) \w+\) \(([^)]*)\)\)\s*$} $line -> edge pin value]} {
    if {[info exists shift_master($instance)]} {
      set hold($instance,$pin,$edge) [lindex [split $value :] 0]
    }
  } elseif {[string match "*INTERCONNECT*" $line] || [string match "*IOPATH*" $line] ||
            ([string match "*(HOLD *" $line] && [info exists shift_master($instance)])} {
    fail "SDF line $lines not understood: $line"
  }
}
close $handle
puts "scan shift fast: read $lines SDF lines, [expr {[clock seconds] - $start}] s"

proc wire_delay {instance pin} {
  if {![info exists ::wire($instance,$pin)]} {
    fail "the SDF has no interconnect to $instance/$pin"
  }
  return $::wire($instance,$pin)
}

proc arc_delay {instance from to} {
  if {![info exists ::arc($instance,$from,$to)]} {
    fail "the SDF has no $from to $to delay of $instance"
  }
  set delays $::arc($instance,$from,$to)
  if {[lsearch $delays -1] >= 0} {
    fail "the SDF gives $from to $to of $instance only one edge"
  }
  return $delays
}

# input delay of a pin: the wire, and for a single-output cell its arc, with
# the arc's edges swapped when the cell inverts
proc input_delay {instance pin to inverting} {
  lassign [wire_delay $instance $pin] wire_rise wire_fall
  if {$to eq ""} {
    return [list $wire_rise $wire_fall]
  }
  lassign [arc_delay $instance $pin $to] arc_rise arc_fall
  if {$inverting} {
    return [list [expr {$wire_rise + $arc_fall}] [expr {$wire_fall + $arc_rise}]]
  }
  return [list [expr {$wire_rise + $arc_rise}] [expr {$wire_fall + $arc_fall}]]
}

# A negative hold time lets data change that long before the clock edge, but a
# model without timing checks samples at the edge itself, so the data pin takes
# the hold time as extra delay. A positive hold time can't be modelled this way
# and is counted.
set positive_holds 0

proc held_input_delay {instance pin} {
  lassign [input_delay $instance $pin "" 0] rise fall
  set delays {}
  foreach delay [list $rise $fall] edge {posedge negedge} {
    if {![info exists ::hold($instance,$pin,$edge)]} {
      fail "the SDF has no $edge hold time of $instance/$pin"
    }
    set value $::hold($instance,$pin,$edge)
    if {![string is double -strict $value]} {
      fail "SDF hold time of $instance/$pin not understood: $value"
    }
    set time [expr {round(1000.0 * $value)}]
    if {$time > 0} {
      incr ::positive_holds
    }
    lappend delays [expr {$delay + max(0, -$time)}]
  }
  return $delays
}

# Each cell that carries the shift takes its delays on its pins: a flop or
# latch the wires to its inputs and its clock-to-output on Q, a buffer, delay
# cell, inverter, clock multiplexer or clock gate the wire and the arc on the
# input that drives it.
set handle [open $netlist]
set text [read $handle]
close $handle
set end [string last "endmodule" $text]
if {$end < 0} {
  fail "no endmodule in $netlist"
}
set body [string range $text 0 [expr {$end - 1}]]
set statements [split [string map [list ");\n" "\x01"] $body] "\x01"]
set rewritten {}
set added {}
set wires {}
set count 0
set cells 0
foreach statement $statements {
  if {![regexp -line {^ (sg13g2_\w+) (\\\S+ |\S+) \(} $statement -> master name]} {
    lappend rewritten $statement
    continue
  }
  set name [string trim [string trimleft $name \\]]
  if {![info exists shift_master($name)]} {
    lappend rewritten $statement
    continue
  }
  set inputs {}
  set outputs {}
  switch -glob $master {
    sg13g2_sdfrbp* {
      dict set inputs CLK [input_delay $name CLK "" 0]
      foreach pin {SCD SCE} {
        dict set inputs $pin [held_input_delay $name $pin]
      }
      dict set outputs Q [arc_delay $name CLK Q]
    }
    sg13g2_dllrq* {
      dict set inputs GATE_N [input_delay $name GATE_N "" 0]
      dict set inputs D [held_input_delay $name D]
      dict set outputs Q [arc_delay $name D Q]
    }
    sg13g2_buf_* -
    sg13g2_dlygate* {
      dict set inputs A [input_delay $name A X 0]
    }
    sg13g2_inv_* {
      dict set inputs A [input_delay $name A Y 1]
    }
    sg13g2_mux2_* {
      dict set inputs A0 [input_delay $name A0 X 0]
      dict set inputs A1 [input_delay $name A1 X 0]
    }
    sg13g2_slgcp* {
      dict set inputs CLK [input_delay $name CLK GCLK 0]
      dict set inputs SCE [input_delay $name SCE "" 0]
    }
    sg13g2_tie* {
    }
    default {
      fail "$name ($master) carries the shift, and its delays have no model here"
    }
  }
  foreach {pin delays} [concat $inputs $outputs] {
    if {![regexp "\\.$pin\\((\[^()\]*)\\)" $statement -> net]} {
      fail "$name has no pin $pin in the netlist"
    }
    if {[string trim $net] eq ""} continue
    incr count
    set delayed "shift_delay_$count"
    set statement [regsub "\\.$pin\\(\[^()\]*\\)" $statement ".$pin\($delayed\)"]
    lassign $delays rise fall
    lappend wires " wire $delayed;"
    if {[dict exists $inputs $pin]} {
      lappend added " shift_delay #(.RISE($rise), .FALL($fall)) ${delayed}_cell (.a($net), .y($delayed));"
    } else {
      lappend added " shift_delay #(.RISE($rise), .FALL($fall)) ${delayed}_cell (.a($delayed), .y($net));"
    }
  }
  incr cells
  lappend rewritten $statement
}
set delayed_netlist [file join $build rodna_dcd_fast.v]
set handle [open $delayed_netlist w]
# Icarus wants every net declared before its first use, so the new wires
# follow the port list
puts $handle "[lindex $rewritten 0]);"
puts $handle [join $wires \n]
puts -nonewline $handle [join [lrange $rewritten 1 end] ");\n"]
puts $handle [join $added \n]
puts $handle "endmodule"
close $handle
puts "scan shift fast: $count delays on $cells cells in [file tail $delayed_netlist], $positive_holds positive hold times left out"
if {$cells != [array size shift_master]} {
  fail "[array size shift_master] cells carry the shift, $cells of them found in $netlist"
}

# chain lengths and output polarity from the chain order
set order [file join $build chain_order.txt]
if {![file readable $database]} {
  fail "no database at $database"
}
set start [clock seconds]
if {[catch {exec env ODB=$database OUT=$order timeout 600 \
    openroad -exit -no_init -no_splash -threads $threads scripts/chain_order.tcl >& [file join $build chain_order.log]}]} {
  fail "no chain order from $database, see [file join $build chain_order.log]"
}
puts "scan shift fast: chain order, [expr {[clock seconds] - $start}] s"
set handle [open $order]
set chain_text [read $handle]
close $handle
set ports [regexp -all -inline -line {^\d+ \d+ \d+ [01] scan_out\[\d+\] port -$} $chain_text]
if {[llength $ports] != 8} {
  fail "[llength $ports] chain ends in $order, not 8"
}

# every cell on a chain needs its delays, since one left off the list runs at
# zero delay and can race the next flop
set undelayed {}
foreach {line name master} [regexp -all -inline -line {^\d+ \d+ \d+ [01] (\S+) (sg13g2_\w+) \S+$} $chain_text] {
  set name [string map {\\ {}} $name]
  if {![info exists shift_master($name)]} {
    lappend undelayed "$name ($master)"
  }
}
if {[llength $undelayed]} {
  fail "[llength $undelayed] chain cells have no delays in $cell_list, first [lindex $undelayed 0]"
}

set handle [open [file join $build scan_chains.svh] w]
puts $handle "task load_chains;\n  begin"
foreach port $ports {
  lassign $port chain position stage polarity
  puts $handle "    length\[$chain\] = $stage;\n    inverted\[$chain\] = 1'b$polarity;"
}
puts $handle "  end\nendtask"
close $handle

set srams [sram_models]
need_kit_files [concat [slow_liberty] $srams]
set cells [file join $build sg13g2_cells.v]
set own_models [cell_models $cells]

# Verilator's build grows far past the time and memory at hand with this many
# timed assignments, so Icarus runs the shift
set image [file join $build scan_shift_fast.vvp]
set start [clock seconds]
if {[catch {exec timeout 600 iverilog -g2012 -DFUNCTIONAL -s scan_shift_fast_tb -I tb -I $build -o $image \
    $cells {*}$own_models tb/shift_delay.sv {*}$srams $delayed_netlist tb/scan_shift_fast_tb.sv \
    >& [file join $build iverilog.log]}]} {
  fail "icarus build failed, see [file join $build iverilog.log]"
}
puts "scan shift fast: icarus build, [expr {[clock seconds] - $start}] s"
set log [file join $build scan_shift_fast.log]
set start [clock seconds]
set status [catch {exec timeout 1200 vvp -n $image +seed=[setting SEED 1] >& $log}]
puts "scan shift fast: simulation, [expr {[clock seconds] - $start}] s"
set text [read_file $log]
foreach line [lrange [regexp -all -inline -line {^ERROR .*$} $text] 0 19] {
  puts "  $line"
}
foreach line [regexp -all -inline -line {^(?:chain \d+: .*|lengths from .*)$} $text] {
  puts "  $line"
}
if {$status || ![regexp -line {^SCAN SHIFT PASS$} $text] || [regexp -line {^(ERROR |SCAN SHIFT FAIL)} $text]} {
  fail "simulation failed, see $log"
}
set lengths {}
foreach port $ports {
  lassign $port chain position stage
  if {![regexp -line "^chain $chain: length \\d+, measured (\\d+)," $text -> measured]} {
    fail "the simulation reports no length for chain $chain, see $log"
  }
  if {$measured != $stage} {
    fail "chain $chain: the chain order gives $stage flops, the simulation measured $measured"
  }
  lappend lengths $measured
}
puts "scan shift fast: PASS ([join $lengths {, }] flops, fast corner delays)"
