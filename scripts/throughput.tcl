#!/usr/bin/env tclsh
# usage: tclsh scripts/throughput.tcl ?-plan LIST? ?-claims LIST? ?-jobs N? ?-build FOLDER?
#
#   -plan    sweeps, each {lanes from to step seeds}: latencies from, from+step,
#            ... up to to, each from seeds random starts
#   -claims  pairs {lanes latency}: the latency up to which the throughput
#            target is stated to hold at that lane count
#
# Read latency sweep of the throughput target. For each lane count the RTL is
# built with LANES set to it (a copy of rodna_pkg under the build folder) and
# the testbench's throughput run is repeated for each latency L of the plan,
# each time from its own random start: the simulator fills every flop and
# memory with random values (+verilator+rand+reset+2), and the bench's seed
# draws the four clock phases, the core reset's phase and the gaps before each
# picture. One run is the workload's B picture after power-up, then the same
# picture twice more, each after a core reset of 16 clk_core cycles; the bench
# prints its figure (the largest interval between completions of consecutive
# bidirectional macroblocks over at least 24 after the first 2) for each
# picture and checks every write. The memory model returns the first word of
# each read L clk_core cycles after the edge that takes the request, and the
# rest one a cycle.
#
# A picture misses when its figure is over 5,760 / LANES. For each lane count
# the summary gives the highest latency up to which no tested latency had a
# miss or a failed run, after power-up or after a core reset. The check fails
# when a run fails (no BENCH PASS as its last line, other than three figures,
# a crash or a time-out), or when a claim is above that latency or above the
# highest latency tested.

set root [file normalize [file join [file dirname [info script]] ..]]
cd $root

set plan {}
set claims {}
set jobs 6
set build [file join build throughput]
while {[llength $argv] > 0} {
  set argv [lassign $argv option]
  switch -- $option {
    -plan {set argv [lassign $argv plan]}
    -claims {set argv [lassign $argv claims]}
    -jobs {set argv [lassign $argv jobs]}
    -build {set argv [lassign $argv build]}
    default {
      puts "throughput: unknown option $option"
      exit 2
    }
  }
}

proc fail {message} {
  puts "throughput: $message"
  puts "THROUGHPUT FAIL"
  exit 1
}

proc count {value} {
  if {![string is integer -strict $value] || $value < 0} {
    fail "'$value' is not a count"
  }
  return $value
}

if {[llength $plan] == 0} {
  fail "no sweep planned"
}
count $jobs
if {$jobs < 1} {
  fail "no jobs"
}
set lanes_list {}
foreach sweep $plan {
  if {[llength $sweep] != 5} {
    fail "sweep '$sweep' is not {lanes from to step seeds}"
  }
  lassign $sweep lanes from to step seeds
  foreach value $sweep {
    count $value
  }
  if {$lanes < 1 || $step < 1 || $seeds < 1 || $to < $from} {
    fail "empty sweep '$sweep'"
  }
  if {$lanes ni $lanes_list} {
    lappend lanes_list $lanes
  }
}
if {[llength $claims] % 2 != 0} {
  fail "claims '$claims' are not lane and latency pairs"
}
foreach {lanes latency} $claims {
  count $lanes
  count $latency
  if {$lanes ni $lanes_list} {
    fail "a claim at $lanes lanes, which no sweep tests"
  }
}
file mkdir $build

# design files from design.json, rodna_pkg replaced by the lane count's copy
set handle [open design.json]
set text [read $handle]
close $handle
if {![regexp {"files"\s*:\s*\[([^\]]*)\]} $text -> list]} {
  fail "no file list in design.json"
}
set design [regexp -all -inline {rtl/[\w.]+\.s?v} $list]
if {[lsearch -exact $design rtl/rodna_pkg.sv] < 0} {
  fail "design.json does not list rtl/rodna_pkg.sv"
}

set library $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
set models {}
foreach size {256x64 256x48 256x32} {
  lappend models $library/RM_IHPSG13_1P_${size}_c2_bm_bist.v
}
lappend models $library/RM_IHPSG13_1P_core_behavioral_bm_bist.v
# the kit cells that the RTL's wrappers name
lappend models tb/sg13g2_slgcp_1.sv tb/throughput_cells.sv
foreach model $models {
  if {![file exists $model]} {
    fail "no model $model"
  }
}

proc target {lanes} {
  return [expr {5760.0 / $lanes}]
}

# one binary a lane count
proc build_lanes {lanes} {
  global build design models
  set folder [file join $build l$lanes]
  file mkdir $folder
  file delete {*}[glob -nocomplain -directory $folder fail_*.log]
  set handle [open rtl/rodna_pkg.sv]
  set package [read $handle]
  close $handle
  if {[regsub {localparam int LANES = \d+;} $package "localparam int LANES = $lanes;" package] != 1} {
    fail "no single 'localparam int LANES' in rtl/rodna_pkg.sv"
  }
  set copy [file join $folder rodna_pkg.sv]
  set handle [open $copy w]
  puts -nonewline $handle $package
  close $handle
  set at [lsearch -exact $design rtl/rodna_pkg.sv]
  set files [lreplace $design $at $at $copy]
  set log [file join $folder build.log]
  puts "throughput: building $lanes lanes into $folder"
  if {[catch {exec verilator --binary --timing -j 4 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
                -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL \
                --x-initial unique --x-assign unique --top-module rodna_dcd_tb -o bench \
                -Mdir [file join $folder obj] {*}$models {*}$files tb/rodna_dcd_tb.sv >& $log}]} {
    fail "the $lanes-lane build failed, see $log"
  }
  set binary [file join $folder obj bench]
  if {![file executable $binary]} {
    fail "no binary $binary"
  }
  return $binary
}

# the run queue, each (lanes, latency, seed) once
set queue {}
set binaries [dict create]
array set tested {}
foreach lanes $lanes_list {
  dict set binaries $lanes [build_lanes $lanes]
}
foreach sweep $plan {
  lassign $sweep lanes from to step seeds
  for {set latency $from} {$latency <= $to} {incr latency $step} {
    for {set seed 1} {$seed <= $seeds} {incr seed} {
      if {![info exists queued($lanes,$latency,$seed)]} {
        set queued($lanes,$latency,$seed) 1
        lappend queue [list $lanes $latency $seed]
        lappend tested($lanes,$latency) $seed
      }
    }
  }
}
set total [llength $queue]
puts "throughput: $total runs, $jobs at a time"

set running 0
set finished 0
array set result {}

proc launch {} {
  global queue running binaries
  while {$running < $::jobs && [llength $queue] > 0} {
    set queue [lassign $queue item]
    lassign $item lanes latency seed
    set random [expr {1000 * $latency + $seed}]
    set command [list timeout 600 [dict get $binaries $lanes] +verilator+rand+reset+2 +verilator+seed+$random \
                   +test=throughput +seed=$seed +latency=$latency +timeout_us=20000 +period_ns=7.299]
    set channel [open "|$command 2>@1" r]
    fconfigure $channel -blocking 0 -buffering line
    set ::output($channel) ""
    fileevent $channel readable [list collect $channel $item]
    incr running
  }
  if {$running == 0} {
    set ::done 1
  }
}

proc collect {channel item} {
  global running finished total
  append ::output($channel) [read $channel]
  if {![eof $channel]} {
    return
  }
  fconfigure $channel -blocking 1
  set status 0
  if {[catch {close $channel}]} {
    set status 1
  }
  set text $::output($channel)
  unset ::output($channel)
  set figures {}
  foreach {- value} [regexp -all -line -inline {^FIGURE bidir_mb_cycles (\d+)$} $text] {
    lappend figures $value
  }
  # Verilator's closing report lines start with '- '
  set lines [lsearch -all -inline -not -regexp [split [string trimright $text \n] \n] {^- }]
  set passed [expr {$status == 0 && [lindex $lines end] eq "BENCH PASS" && ![regexp -line {^BENCH FAIL} $text]
                    && [llength $figures] == 3}]
  set ::result($item) [list $passed $figures]
  if {!$passed} {
    lassign $item lanes latency seed
    set name [file join $::build l$lanes fail_L${latency}_s$seed.log]
    set handle [open $name w]
    puts -nonewline $handle $text
    close $handle
  }
  incr running -1
  incr finished
  if {$finished % 200 == 0} {
    puts "throughput: $finished of $total runs"
  }
  launch
}

set done 0
launch
vwait done

# summary
set summary [file join $build summary.txt]
set handle [open $summary w]
proc say {line} {
  puts $line
  puts $::handle $line
}
set verdict PASS
say "Read latency sweep of the workload B picture: power-up, then twice after a core reset"
say "plan (lanes from to step seeds): $plan"
say "lanes latency runs failed power-up-misses after-reset-misses figures(cycles:pictures)"
foreach lanes $lanes_list {
  set limit [target $lanes]
  set latencies [lsort -integer [lmap key [array names tested $lanes,*] {lindex [split $key ,] 1}]]
  set highest -1
  set clean 1
  set first_miss ""
  set runs 0
  foreach latency $latencies {
    set failed 0
    set power_up 0
    set after_reset 0
    set seen {}
    set seeds $tested($lanes,$latency)
    foreach seed $seeds {
      incr runs
      lassign $result([list $lanes $latency $seed]) passed figures
      if {!$passed} {
        incr failed
        continue
      }
      foreach figure $figures index {0 1 2} {
        if {$figure > $limit} {
          if {$index == 0} {incr power_up} else {incr after_reset}
        }
        dict incr seen $figure
      }
    }
    set counts [join [lmap key [lsort -integer [dict keys $seen]] {format %s:%s $key [dict get $seen $key]}] ,]
    set n [llength $seeds]
    say [format "%5d %7d %4d %6d %17s %18s %s" $lanes $latency $n $failed "$power_up/$n" "$after_reset/[expr {2 * $n}]" $counts]
    if {$clean && $failed == 0 && $power_up == 0 && $after_reset == 0} {
      set highest $latency
    } elseif {$clean} {
      set first_miss $latency
      set clean 0
    }
    if {$failed > 0} {
      set verdict FAIL
    }
  }
  if {$highest < 0} {
    set line "lanes $lanes: target [format %.1f $limit] cycles, $runs runs; a miss or a failed run at the lowest tested latency"
  } else {
    set line "lanes $lanes: target [format %.1f $limit] cycles, $runs runs; no miss and no failed run at any tested latency up to $highest"
  }
  if {$first_miss ne ""} {
    append line "; the first at $first_miss"
  }
  say $line
  foreach {claimed stated} $claims {
    if {$claimed != $lanes} continue
    if {$stated > [lindex $latencies end]} {
      say "lanes $lanes: FAIL, the stated $stated cycles is above the highest latency tested, [lindex $latencies end]"
      set verdict FAIL
    } elseif {$stated > $highest} {
      say "lanes $lanes: FAIL, the stated $stated cycles is above [expr {$highest < 0 ? {every tested latency that holds (none)} : $highest}]"
      set verdict FAIL
    } else {
      say "lanes $lanes: the stated $stated cycles holds"
    }
  }
}
close $handle
puts "throughput: summary in $summary"
puts "THROUGHPUT $verdict"
exit [expr {$verdict eq "PASS" ? 0 : 1}]
