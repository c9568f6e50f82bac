# usage, from the project's root:
#   ODB=6_final.odb SPEF=slow.spef [MODE=func] [COUNT=200] openroad -exit -no_init -no_splash scripts/clock_share.tcl
# For each failing setup path at the slow corner, the part of its slack that
# the clock takes: the launch register's clock arrival less the capture
# register's, after the reconvergence credit, split into the skew of the
# underated tree and the 5% late and early derates.

proc fail {message} {
  puts "clock_share: $message"
  puts "clock_share: FAIL"
  exit 1
}

foreach name {ODB SPEF} {
  if {![info exists ::env($name)] || ![file readable $::env($name)]} {
    fail "$name is not set or not readable"
  }
}
set mode [expr {[info exists ::env(MODE)] ? $::env(MODE) : "func"}]
set count [expr {[info exists ::env(COUNT)] ? $::env(COUNT) : 200}]
set derate 0.05
set root [file dirname [file dirname [file normalize [info script]]]]

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_lib $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach sram {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist} {
  read_liberty $sram_lib/${sram}_slow_1p08V_125C.lib
}
read_db $::env(ODB)
read_spef $::env(SPEF)
# the SDC's helpers, as the flow and sign-off read it
source /opt/signoff/sdc.tcl
set ::clock_tree_built 1
set ::env(RODNA_ROOT) $root
source $root/constraints/$mode.sdc

set report [file join [expr {[info exists ::env(TMPDIR)] ? $::env(TMPDIR) : "/tmp"}] clock_share_[pid].rpt]
report_checks -path_delay max -group_path_count $count -endpoint_path_count 1 -slack_max 0 \
  -format full_clock_expanded -digits 4 > $report
set file [open $report]
set lines [split [read $file] \n]
close $file
file delete $report

# one record a path: start, end, launch clock arrival, capture edge and arrival, credit, slack
set paths {}
set state idle
foreach line $lines {
  if {[regexp {^Startpoint: (\S+)} $line -> start]} {
    set end ""
    set launch ""
    set edge ""
    set capture ""
    set credit 0.0
    set state launch
    continue
  }
  if {[regexp {^Endpoint: (\S+)} $line -> end]} continue
  if {$state eq "idle"} continue
  if {[regexp {data arrival time$} $line]} {
    set state required
    continue
  }
  if {[regexp {^\s*(-?[0-9.]+)\s+slack} $line -> slack]} {
    if {$launch ne "" && $capture ne "" && $edge ne ""} {
      lappend paths [list $start $end $launch [expr {$capture - $edge}] $credit $slack]
    }
    set state idle
    continue
  }
  if {$state eq "required" && $edge eq "" && [regexp {(-?[0-9.]+)\s+clock \S+ \((rise|fall) edge\)} $line -> time]} {
    set edge $time
    continue
  }
  if {[regexp {(-?[0-9.]+)\s+(-?[0-9.]+)\s+clock reconvergence pessimism} $line -> credit]} continue
  if {[regexp {(-?[0-9.]+)\s+[v^]\s+(\S+)/\S+ \(} $line -> time pin]} {
    if {$state eq "launch" && $launch eq "" && $pin eq $start} {
      set launch $time
    } elseif {$state eq "required" && $capture eq "" && $pin eq $end} {
      set capture $time
    }
  }
}
if {![llength $paths]} {
  if {[lsearch -regexp $lines {slack \(VIOLATED\)}] >= 0} {
    fail "failing paths reported, none parsed"
  }
  puts "clock_share: no failing setup path in $mode at the slow corner"
  puts "clock_share: PASS"
  exit 0
}

set sum_cost 0.0
set sum_skew 0.0
set rescued 0
puts [format "%-55s %8s %7s %7s %7s %7s %7s" endpoint slack launch capture credit skew derate]
foreach path $paths {
  lassign $path start end launch capture credit slack
  set cost [expr {$launch - $capture - $credit}]
  set skew [expr {$launch / (1.0 + $derate) - $capture / (1.0 - $derate)}]
  set derated [expr {$cost - $skew}]
  set sum_cost [expr {$sum_cost + $cost}]
  set sum_skew [expr {$sum_skew + $skew}]
  if {$slack + $cost >= 0} {
    incr rescued
  }
  puts [format "%-55s %8.3f %7.3f %7.3f %7.3f %7.3f %7.3f" $end $slack $launch $capture $credit $skew $derated]
}
set paths_count [llength $paths]
puts [format "clock_share: %d failing paths in %s, the clock takes %.3f ns on average (skew %.3f, derates %.3f), %d would pass with launch and capture arriving together" \
  $paths_count $mode [expr {$sum_cost / $paths_count}] [expr {$sum_skew / $paths_count}] \
  [expr {($sum_cost - $sum_skew) / $paths_count}] $rescued]
puts "clock_share: PASS"
