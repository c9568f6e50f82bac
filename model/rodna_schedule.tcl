#!/usr/bin/env tclsh
# Wave schedule of the prediction array. The vertical passes follow a fixed
# template of two blocks a period. Buffer-fed passes take the lanes that the
# template leaves free, horizontal passes before inverse ones and older blocks
# first, at most two passes a wave. The steady state repeats every period, and
# that period is the table that rodna_pred_array executes.
#
#   tclsh rodna_schedule.tcl ?-lanes N? ?-sources N? ?-vbuffers N? ?-trace?
#   tclsh rodna_schedule.tcl -emit FILE

proc region_waves {lanes} {
  return [expr {(32 + $lanes - 1) / $lanes}]
}

proc wave_units {lanes wave} {
  set left [expr {32 - $wave * $lanes}]
  return [expr {$left < $lanes ? $left : $lanes}]
}

# first wave of region k of block b
proc region_start {lanes period b k} {
  set waves [region_waves $lanes]
  set between [expr {($period - 4 * $waves) / 2}]
  set q [expr {$b / 2}]
  set s [expr {$b % 2}]
  return [expr {$q * $period + $s * (2 * $waves + $between) + $k * $waves}]
}

# Gaps in waves, from the pipeline: an operand enters a lane at cycle t of its
# wave, its product at t + 1, the sum at t + 2, so the last sum of a wave is
# ready at cycle 9 and written into a buffer at the end of that cycle. Buffer
# reads for a wave happen at cycles -3 to 5, and the first-prediction partial
# sum is taken at cycle 1. A result is therefore readable two waves after the
# wave that made it, and a pass may overwrite a buffer in the wave in which
# its last reader ends.
proc place {lanes sources vbuffers period blocks trace} {
  set waves [region_waves $lanes]
  set never -1000
  set last_wave [expr {($blocks / 2 + 12) * $period}]

  # vertical template
  for {set b 0} {$b < $blocks} {incr b} {
    foreach k {0 1} {
      set start [region_start $lanes $period $b $k]
      set vlast([expr {2 * $b + $k}]) [expr {$start + $waves - 1}]
      for {set m 0} {$m < $waves} {incr m} {
        set vused([expr {$start + $m}]) [wave_units $lanes $m]
        set vregion([expr {$start + $m}]) [list $b $k $m]
      }
    }
    foreach pass {h0 h1 ir ic} {
      set size [expr {[string match h* $pass] ? 16 : 8}]
      set pend($pass,$b) {}
      for {set unit 0} {$unit < $size} {incr unit} {
        lappend pend($pass,$b) $unit
      }
      set done($pass,$b) 1000000
    }
  }
  foreach pass {h0 h1 ir ic} {
    set done($pass,-1) $never
  }

  set oldest 0
  set table {}
  for {set w 0} {$w < $last_wave} {incr w} {
    set used 0
    if {[info exists vused($w)]} {
      set used $vused($w)
      lassign $vregion($w) b k m
      # a region may overwrite its vertical buffer once the old contents are read
      set old [expr {2 * $b + $k - $vbuffers}]
      if {$m == 0 && $old >= 0} {
        set ob [expr {$old / 2}]
        set ok [expr {$old % 2}]
        if {$done(h$ok,$ob) > $w} {
          return [list fail "vertical buffer of block $ob still read at wave $w"]
        }
      }
    }
    set free {}
    for {set lane $used} {$lane < $lanes} {incr lane} {
      lappend free $lane
    }
    set placed {}
    set bus 0
    set candidates {}
    foreach class $::order {
      for {set b $oldest} {$b < $blocks && [region_start $lanes $period $b 0] <= $w} {incr b} {
        foreach pass $class {
          lappend candidates $pass $b
        }
      }
    }
    foreach {pass b} $candidates {
      set prev [expr {$b - 1}]
      if {$bus >= $sources || $free eq {} || $pend($pass,$b) eq {}} {
        continue
      }
      switch $pass {
        h0 {
          set ready [expr {$vlast([expr {2 * $b}]) <= $w - 2 && $done(h1,$prev) <= $w}]
        }
        h1 {
          set ready [expr {$vlast([expr {2 * $b + 1}]) <= $w - 2 && $done(h0,$b) <= $w - 2 && $done(ir,$prev) <= $w}]
        }
        ir {
          set ready [expr {$done(h1,$b) <= $w - 2 && $done(ic,$prev) <= $w && $done(ir,$prev) <= $w - 1}]
        }
        ic {
          # the rows of the previous block leave the output buffer first
          set ready [expr {$done(ir,$b) <= $w - 2 && $done(ic,$prev) <= $w - 3}]
        }
      }
      if {!$ready} {
        continue
      }
      set rest {}
      foreach unit $pend($pass,$b) {
        if {$free ne {}} {
          set lane [lindex $free 0]
          set free [lrange $free 1 end]
          lappend placed [list $pass $b $unit $lane $bus]
        } else {
          lappend rest $unit
        }
      }
      set pend($pass,$b) $rest
      if {$rest eq {}} {
        set done($pass,$b) $w
      }
      incr bus
    }
    while {$oldest < $blocks && $pend(ic,$oldest) eq {}} {
      incr oldest
    }
    lappend table $placed
    if {$trace} {
      set text "[format %4d $w] V$used"
      foreach item $placed {
        lassign $item pass b unit lane bus
        append text " $pass.$b.$unit@$lane"
      }
      puts $text
    }
  }
  if {$oldest < $blocks} {
    return [list fail "blocks left over"]
  }

  # macroblock completion: last row of block 5 leaves 13 cycles into its wave
  set finish {}
  for {set b 5} {$b < $blocks} {incr b 6} {
    lappend finish [expr {8 * $done(ic,$b) + 13}]
  }
  set worst 0
  for {set m 2} {$m < [llength $finish]} {incr m} {
    set gap [expr {[lindex $finish $m] - [lindex $finish [expr {$m - 1}]]}]
    if {$gap > $worst} {
      set worst $gap
    }
  }

  # the steady state must repeat with the period, block numbers shifted by 2
  set pick {}
  foreach q {10 11 12} {
    set rows {}
    for {set i 0} {$i < $period} {incr i} {
      set row {}
      foreach item [lindex $table [expr {$q * $period + $i}]] {
        lassign $item pass b unit lane bus
        lappend row [list $pass [expr {$b - 2 * $q}] $unit $lane $bus]
      }
      lappend rows $row
    }
    lappend pick $rows
  }
  if {[lindex $pick 0] ne [lindex $pick 1] || [lindex $pick 1] ne [lindex $pick 2]} {
    return [list fail "no periodic steady state"]
  }
  set work 128
  foreach row [lindex $pick 1] {
    incr work [llength $row]
  }
  return [list ok $worst [lindex $pick 1] [expr {100.0 * $work / ($lanes * $period)}]]
}

# smallest period that works
proc schedule {lanes sources vbuffers trace} {
  set waves [region_waves $lanes]
  for {set period [expr {4 * $waves}]} {$period < 40} {incr period} {
    set result [place $lanes $sources $vbuffers $period 60 0]
    if {[lindex $result 0] eq "ok"} {
      if {$trace} {
        place $lanes $sources $vbuffers $period 60 1
      }
      return [concat $period [lrange $result 1 end]]
    }
  }
  return {}
}

proc emit {file sources vbuffers} {
  set out [open $file w]
  puts $out "// generated by model/rodna_schedule.tcl -emit, do not edit"
  puts $out "package rodna_array_schedule_pkg;"
  puts $out ""
  puts $out "  // buffer-fed pass kinds"
  puts $out "  localparam logic \[1:0\] PASS_H0 = 2'd0;"
  puts $out "  localparam logic \[1:0\] PASS_H1 = 2'd1;"
  puts $out "  localparam logic \[1:0\] PASS_IR = 2'd2;"
  puts $out "  localparam logic \[1:0\] PASS_IC = 2'd3;"
  puts $out ""
  puts $out "  // one bus of one wave: pass kind and block, counted from the period's first block"
  puts $out "  typedef struct packed {"
  puts $out "    logic valid;"
  puts $out "    logic \[1:0\] pass;"
  puts $out "    logic signed \[4:0\] block;"
  puts $out "  } source_t;"
  puts $out ""
  puts $out "  // one lane of one wave"
  puts $out "  typedef struct packed {"
  puts $out "    logic valid;"
  puts $out "    logic bus;"
  puts $out "    logic \[3:0\] unit;"
  puts $out "  } assign_t;"
  puts $out ""
  set kinds {h0 0 h1 1 ir 2 ic 3}
  set periods {}
  set tables {}
  for {set lanes 11} {$lanes <= 16} {incr lanes} {
    set result [schedule $lanes $sources $vbuffers 0]
    lappend periods $lanes [lindex $result 0]
    dict set tables $lanes [lindex $result 2]
  }
  puts $out "  function automatic int period_waves(input int lanes);"
  puts $out "    case (lanes)"
  foreach {lanes period} $periods {
    puts $out "      $lanes: return $period;"
  }
  puts $out "      default: return 0;"
  puts $out "    endcase"
  puts $out "  endfunction"
  puts $out ""
  puts $out "  function automatic source_t wave_source(input int lanes, input int wave, input int bus);"
  puts $out "    source_t source;"
  puts $out "    source = '0;"
  for {set lanes 11} {$lanes <= 16} {incr lanes} {
    set rows [dict get $tables $lanes]
    set i 0
    foreach row $rows {
      set seen {}
      foreach item $row {
        lassign $item pass b unit lane bus
        if {[lsearch $seen $bus] < 0} {
          lappend seen $bus
          puts $out "    if (lanes == $lanes && wave == $i && bus == $bus) source = '{valid: 1'b1, pass: 2'd[dict get $kinds $pass], block: [expr {$b < 0 ? "-5'sd[expr {-$b}]" : "5'sd$b"}]};"
        }
      }
      incr i
    }
  }
  puts $out "    return source;"
  puts $out "  endfunction"
  puts $out ""
  puts $out "  function automatic assign_t lane_work(input int lanes, input int wave, input int lane);"
  puts $out "    assign_t work;"
  puts $out "    work = '0;"
  for {set lanes 11} {$lanes <= 16} {incr lanes} {
    set rows [dict get $tables $lanes]
    set i 0
    foreach row $rows {
      foreach item $row {
        lassign $item pass b unit lane bus
        puts $out "    if (lanes == $lanes && wave == $i && lane == $lane) work = '{valid: 1'b1, bus: 1'b$bus, unit: 4'd$unit};"
      }
      incr i
    }
  }
  puts $out "    return work;"
  puts $out "  endfunction"
  puts $out ""
  puts $out "endpackage"
  close $out
}

set sources 2
set order {{h0 h1} {ir ic}}
set vbuffers 3
set only {11 12 13 14 15 16}
set trace 0
set file {}
for {set i 0} {$i < [llength $argv]} {incr i} {
  set arg [lindex $argv $i]
  switch -- $arg {
    -sources {
      set sources [lindex $argv [incr i]]
    }
    -vbuffers {
      set vbuffers [lindex $argv [incr i]]
    }
    -lanes {
      set only [lindex $argv [incr i]]
    }
    -trace {
      set trace 1
    }
    -emit {
      set file [lindex $argv [incr i]]
    }
    default {
      puts stderr "unknown option $arg"
      exit 2
    }
  }
}

if {$file ne {}} {
  emit $file $sources $vbuffers
  exit 0
}

set failed 0
puts [format "%-6s %-7s %-10s %-8s %-6s %s" lanes period cycles/mb target busy result]
foreach lanes $only {
  set target [expr {5760 / $lanes}]
  set result [schedule $lanes $sources $vbuffers $trace]
  if {$result eq {}} {
    puts [format "%-6d %-7s %-10s %-8d %-6s %s" $lanes none none $target - FAIL]
    set failed 1
    continue
  }
  lassign $result period worst rows busy
  set verdict pass
  if {$worst > $target} {
    set verdict FAIL
    set failed 1
  }
  puts [format "%-6d %-7d %-10d %-8d %-6.1f %s" $lanes $period $worst $target $busy $verdict]
}
exit $failed
