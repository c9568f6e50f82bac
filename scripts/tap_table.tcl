#!/usr/bin/env tclsh
# usage: tclsh scripts/tap_table.tcl
# Environment: DOC (interface chapter), RTL (RTL folder), CONSTRAINTS
# (constraints folder), OUT (text table).

set root [file normalize [file join [file dirname [info script]] ..]]
cd $root

set title "tap table"
source scripts/final_netlist.tcl

set document [setting DOC doc/interface.rst]
set rtl [setting RTL rtl]
set constraints [setting CONSTRAINTS constraints]
set out [setting OUT build/testprog/tap_table.txt]
file delete -force $out

set failures 0

# a mismatch is counted, so that one run lists every drift
proc mismatch {message} {
  puts "tap table: $message"
  incr ::failures
}

# rows of the list-table with this caption, each a list of cells
proc list_table {text caption} {
  set lines [split $text \n]
  set start [lsearch -exact $lines ".. list-table:: $caption"]
  if {$start < 0} {
    fail "no table \"$caption\" in $::document"
  }
  set rows {}
  set row {}
  set cell ""
  set indent -1
  foreach line [lrange $lines [expr {$start + 1}] end] {
    if {[string trim $line] eq "" || [regexp {^\s+:[a-z-]+:} $line]} continue
    if {[regexp {^(\s*)\* -\s*(.*)$} $line -> spaces first]} {
      if {$indent < 0} {
        set indent [string length $spaces]
      }
      if {[string length $spaces] != $indent} {
        fail "table \"$caption\": row indented unlike the rows before: $line"
      }
      if {[llength $row] || $cell ne ""} {
        lappend row $cell
        lappend rows $row
      }
      set row {}
      set cell $first
      continue
    }
    if {$indent < 0} {
      fail "table \"$caption\": line not understood: $line"
    }
    regexp {^(\s*)} $line -> spaces
    set depth [string length $spaces]
    if {$depth <= $indent} break
    if {$depth == $indent + 2 && [regexp {^\s*-(\s+(.*))?$} $line -> -> next]} {
      lappend row $cell
      set cell $next
    } elseif {$depth >= $indent + 4} {
      append cell " " [string trim $line]
    } else {
      fail "table \"$caption\": line not understood: $line"
    }
  }
  if {[llength $row] || $cell ne ""} {
    lappend row $cell
    lappend rows $row
  }
  set cleaned {}
  foreach row $rows {
    lappend cleaned [lmap cell $row {string trim [string map {`` {}} $cell]}]
  }
  return $cleaned
}

# table rows after the header, each checked for its number of cells
proc body {caption columns} {
  set rows [list_table $::doc_text $caption]
  set header [lindex $rows 0]
  if {[llength $header] != $columns} {
    fail "table \"$caption\" has [llength $header] columns, not $columns"
  }
  foreach row [lrange $rows 1 end] {
    if {[llength $row] != $columns} {
      fail "table \"$caption\": row with [llength $row] cells: $row"
    }
  }
  return [lrange $rows 1 end]
}

proc number {text} {
  set value [string map {, {}} $text]
  if {![string is integer -strict $value]} {
    fail "not a number: $text"
  }
  return $value
}

set doc_text [read_file $document]
set tap [read_file $rtl/rodna_tap.sv]
set package [read_file $rtl/rodna_pkg.sv]
set top [read_file $rtl/rodna_dcd.sv]
set common [read_file $constraints/common.tcl]

# registers
foreach row [body "TAP registers" 3] {
  lassign $row name length captures
  set register($name) [list [number $length] $captures]
}
foreach name {instruction bypass BIST_STATUS} {
  if {![info exists register($name)]} {
    fail "table \"TAP registers\" has no row for $name"
  }
}
lassign $register(instruction) ir_length ir_capture
lassign $register(bypass) bypass_length bypass_capture
lassign $register(BIST_STATUS) status_length status_capture

if {![regexp {logic \[(\d+):0\] ir_shift;} $tap -> msb] || ![regexp {logic \[(\d+):0\] instruction;} $tap -> instruction_msb]} {
  fail "no instruction register in $rtl/rodna_tap.sv"
}
if {$msb + 1 != $ir_length || $instruction_msb + 1 != $ir_length} {
  mismatch "the instruction register is [expr {$msb + 1}] bits in the RTL, $ir_length in the table"
}
if {![regexp {state == CAPTURE_IR\) begin\s+ir_shift <= \d+'b([01]+);} $tap -> rtl_capture]} {
  fail "no instruction capture value in $rtl/rodna_tap.sv"
}
if {$rtl_capture ne $ir_capture} {
  mismatch "the instruction register captures $rtl_capture in the RTL, $ir_capture in the table"
}
if {![regexp {logic (?:\[(\d+):0\] )?bypass_reg;} $tap -> msb]} {
  fail "no bypass register in $rtl/rodna_tap.sv"
}
set rtl_length [expr {$msb eq "" ? 1 : $msb + 1}]
if {$rtl_length != $bypass_length} {
  mismatch "the bypass register is $rtl_length bits in the RTL, $bypass_length in the table"
}
if {![regexp {state == CAPTURE_DR\) begin\s+bypass_reg <= \d+'b([01]+);} $tap -> rtl_capture]} {
  fail "no bypass capture value in $rtl/rodna_tap.sv"
}
if {$rtl_capture ne $bypass_capture} {
  mismatch "the bypass register captures $rtl_capture in the RTL, $bypass_capture in the table"
}
if {![regexp {logic \[(\d+):0\] status_shift;} $tap -> msb]} {
  fail "no status register in $rtl/rodna_tap.sv"
}
if {$msb + 1 != $status_length} {
  mismatch "the BIST_STATUS register is [expr {$msb + 1}] bits in the RTL, $status_length in the table"
}

# status word: the package's field order, which the TAP's capture must follow
if {![regexp {typedef struct packed \{([^\}]*)\} bist_status_t;} $package -> fields_text]} {
  fail "no bist_status_t in $rtl/rodna_pkg.sv"
}
set fields {}
foreach {line msb name} [regexp -all -inline {logic (?:\[(\d+):0\] )?(\w+);} $fields_text] {
  lappend fields $name [expr {$msb eq "" ? 1 : $msb + 1}]
}
set position [tcl::mathop::+ {*}[dict values $fields]]
if {$position != $status_length} {
  mismatch "bist_status_t is $position bits, the BIST_STATUS register $status_length in the table"
}
set rtl_capture {}
dict for {name width} $fields {
  incr position -$width
  if {$width == 1} {
    set field_at($position) $name
    lappend rtl_capture $name
  } else {
    for {set index 0} {$index < $width} {incr index} {
      set field_at([expr {$position + $index}]) "$name\[$index\]"
    }
    lappend rtl_capture "$name\[[expr {$width - 1}]:0\]"
  }
}
set capture_text "\{[join $rtl_capture {, }]\}"
if {$capture_text ne $status_capture} {
  mismatch "the BIST_STATUS register captures $capture_text in the RTL, $status_capture in the table"
}
if {![regexp {assign status_tck = \{([^;]*)\};} $tap -> parts]} {
  fail "no status capture in $rtl/rodna_tap.sv"
}
set parts [split $parts ,]
if {[llength $parts] != [dict size $fields]} {
  mismatch "the TAP captures [llength $parts] status parts, bist_status_t has [dict size $fields] fields"
} else {
  foreach part $parts name [dict keys $fields] {
    if {[string first $name $part] < 0} {
      mismatch "the TAP captures \"[string trim $part]\" where bist_status_t has $name"
    }
  }
}

# instructions
foreach {line name code} [regexp -all -inline {localparam logic \[\d+:0\] IR_(\w+) = \d+'b([01]+);} $tap] {
  set rtl_code($name) $code
}
if {![array size rtl_code]} {
  fail "no instruction codes in $rtl/rodna_tap.sv"
}
if {![regexp {assign status_select = instruction == IR_(\w+);} $tap -> status_instruction]} {
  fail "no status instruction in $rtl/rodna_tap.sv"
}
if {![regexp {if \(!trst_n\) begin\s+instruction <= IR_(\w+);} $tap -> reset_instruction]} {
  fail "no reset instruction in $rtl/rodna_tap.sv"
}
set instructions {}
foreach row [body "TAP instructions" 4] {
  lassign $row code name register_name effect
  if {[string length $code] != $ir_length || ![regexp {^[01]+$} $code]} {
    mismatch "instruction $name: code $code is not $ir_length bits"
  }
  if {![info exists rtl_code($name)]} {
    mismatch "instruction $name is not in the RTL"
    continue
  }
  if {$rtl_code($name) ne $code} {
    mismatch "instruction $name is $rtl_code($name) in the RTL, $code in the table"
  }
  set expected [expr {$name eq $status_instruction ? "BIST_STATUS" : "bypass"}]
  if {$register_name ne $expected} {
    mismatch "instruction $name selects $expected in the RTL, $register_name in the table"
  }
  if {[string match "reset instruction*" $effect] != ($name eq $reset_instruction)} {
    mismatch "the reset instruction is $reset_instruction in the RTL, not so in the table"
  }
  set code_of($name) $code
  lappend instructions [list $name $code $register_name]
}
foreach name [array names rtl_code] {
  if {![info exists code_of($name)]} {
    mismatch "instruction $name of the RTL is not in the table"
  }
}

# status bits and the macro of each macro_fail bit
foreach {collar body} [regexp -all -inline {rodna_bist_collar\s*#\([^)]*\)\)\s*\w+_collar\s*\(([^;]*)\);} $top] {
  if {![regexp {(\w+)_collar\s*\(} $collar -> macro] ||
      ![regexp {\.fail \(bist_macro_fail\[(\d+)\]\)} $body -> index] ||
      ![regexp {\.select \(bist_group_select\[(\d+)\]\)} $body -> group]} {
    fail "collar not understood in $rtl/rodna_dcd.sv: [string range $collar 0 80]"
  }
  if {[info exists macro_at($index)]} {
    mismatch "bist_macro_fail\[$index\] is driven by both [lindex $macro_at($index) 0] and $macro"
  }
  set macro_at($index) [list $macro [expr {$group + 1}]]
}
set bits {}
foreach row [body "BIST_STATUS bits" 4] {
  lassign $row bit field macro group
  set bit [number $bit]
  if {[info exists seen_bit($bit)]} {
    mismatch "bit $bit is listed twice"
  }
  set seen_bit($bit) 1
  if {![info exists field_at($bit)]} {
    mismatch "bit $bit is outside the BIST_STATUS register"
    continue
  }
  if {$field_at($bit) ne $field} {
    mismatch "bit $bit is $field_at($bit) in the RTL, $field in the table"
  }
  if {[regexp {^macro_fail\[(\d+)\]$} $field_at($bit) -> index]} {
    if {![info exists macro_at($index)]} {
      mismatch "no collar drives bist_macro_fail\[$index\]"
    } elseif {$macro_at($index) ne [list $macro $group]} {
      mismatch "bit $bit is [lindex $macro_at($index) 0] in group [lindex $macro_at($index) 1] in the RTL, $macro in group $group in the table"
    }
  } elseif {$macro ne "" || $group ne ""} {
    mismatch "bit $bit ($field) names a macro in the table"
  }
  lappend bits [list $bit $field [expr {$macro eq "" ? "-" : $macro}] [expr {$group eq "" ? "-" : $group}]]
}
for {set bit 0} {$bit < $status_length} {incr bit} {
  if {![info exists seen_bit($bit)]} {
    mismatch "bit $bit is not in the table"
  }
}
if {[array size macro_at] != [array size seen_bit] - 3} {
  mismatch "[array size macro_at] collars in the RTL, [expr {[array size seen_bit] - 3}] macro bits in the table"
}

# run length and the TCK steps, which follow from the codes and lengths above
set rows [body "BIST run length" 3]
if {[llength $rows] != 1} {
  fail "table \"BIST run length\" has [llength $rows] rows, not 1"
}
set run_cycles [number [lindex $rows 0 2]]

if {![regexp {set period\(clk_core\) ([0-9.]+)} $common -> core_period] || ![regexp {set period\(tck\) ([0-9.]+)} $common -> tck_period]} {
  fail "no clk_core or tck period in $constraints/common.tcl"
}

proc lsb_first {code} {
  return [string reverse $code]
}

proc repeat {text count} {
  return [string repeat $text $count]
}

set ir_tms "1100[repeat 0 [expr {$ir_length - 1}]]110"
set done_word [repeat 0 $status_length]
foreach entry $bits {
  lassign $entry bit field
  if {$field eq "done"} {
    set done_word [string replace $done_word $bit $bit 1]
  }
}
foreach name {BIST_START BIST_STATUS} {
  if {![info exists code_of($name)]} {
    fail "no $name instruction in the table"
  }
}
set expected_steps [dict create \
  reset [list 6 111110 {} x] \
  start [list [expr {$ir_length + 6}] $ir_tms "0000[lsb_first $code_of(BIST_START)]00" "xxxx[lsb_first $ir_capture]xx"] \
  wait [list {} 0 0 x] \
  select [list [expr {$ir_length + 6}] $ir_tms "0000[lsb_first $code_of(BIST_STATUS)]00" "xxxx[lsb_first $ir_capture]xx"] \
  read [list [expr {$status_length + 5}] "100[repeat 0 [expr {$status_length - 1}]]110" 0 "xxx${done_word}xx"]]

set steps {}
foreach row [body "TCK sequence for BIST" 6] {
  lassign $row name count tms tdi tdo state
  set count [number $count]
  if {![dict exists $expected_steps $name]} {
    mismatch "step $name is not a step of the test program"
    continue
  }
  lassign [dict get $expected_steps $name] want_count want_tms want_tdi want_tdo
  foreach {what value want} [list TCK $count $want_count TMS $tms $want_tms TDI $tdi $want_tdi TDO $tdo $want_tdo] {
    if {$want ne "" && $value ne $want} {
      mismatch "step $name: $what $value, the codes and lengths give $want"
    }
  }
  foreach {what value} [list TMS $tms TDI $tdi TDO $tdo] {
    if {[string length $value] != 1 && [string length $value] != $count} {
      mismatch "step $name: $what has [string length $value] bits for $count TCK"
    }
  }
  lappend steps [list $name $count $tms $tdi $tdo]
  dict unset expected_steps $name
}
foreach name [dict keys $expected_steps] {
  mismatch "step $name is missing"
}

# The wait must cover the run and the status handshake into the TAP, whose
# captured word is at most 14 tck cycles old: a load takes a core cycle, the
# frozen crossing and 3 tck, a whole round 2 freeze and 2 frozen crossings, 6
# core cycles and 6 tck, with crossings at their constraints (7.3 and 50 ns).
foreach step $steps {
  lassign $step name count
  if {$name eq "wait"} {
    set needed [expr {int(ceil($run_cycles * $core_period / $tck_period)) + 14}]
    if {$count < $needed} {
      mismatch "the wait of $count TCK is shorter than the $needed TCK a run of $run_cycles cycles needs"
    }
    set margin [expr {100.0 * ($count * $tck_period / ($run_cycles * $core_period) - 1.0)}]
  }
}

if {$failures} {
  fail "$failures differences between the interface chapter and the RTL"
}

file mkdir [file dirname $out]
set handle [open $out w]
puts $handle "# TAP instruction table of rodna_dcd, from the interface chapter, checked against the RTL"
puts $handle "# register name length captures"
puts $handle "register instruction $ir_length $ir_capture"
puts $handle "register bypass $bypass_length $bypass_capture"
puts $handle "register BIST_STATUS $status_length [string map {{ } {} \{ {} \} {}} $status_capture]"
puts $handle "# instruction name IR register"
foreach entry $instructions {
  puts $handle "instruction [join $entry { }]"
}
puts $handle "# bit number field macro group"
foreach entry $bits {
  puts $handle "bit [join $entry { }]"
}
puts $handle "# clk_core cycles from the entry to Run-Test/Idle under BIST_START to done over AHB-Lite"
puts $handle "bist_cycles $run_cycles"
puts $handle "# step name TCK TMS TDI TDO, in TCK order; a single bit holds for the whole step, x is not compared"
foreach entry $steps {
  puts $handle "step [join $entry { }]"
}
close $handle

puts "tap table: IR $ir_length bits, [llength $instructions] instructions, BIST_STATUS $status_length bits, [array size macro_at] macros"
puts "tap table: BIST run $run_cycles clk_core cycles, wait [format %.1f $margin]% longer"
puts "tap table: wrote $out"
puts "tap table: PASS"
