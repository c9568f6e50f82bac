# usage, from the project's root:
#   ODB=6_final.odb SIGNOFF=build/signoff/rodna_dcd [SPEF=nominal.spef] [SCALE=1.12] \
#   openroad -exit -no_init -no_splash scripts/correlate.tcl
# Times the routed database as the flow's ECO does (both corners loaded, the
# flow's constraints, OpenRCX with sign-off's corner scaling) and compares the
# worst setup endpoints at the slow corner with sign-off's slack on the same
# endpoints in func and mbist. Where the two differ by over 20 ps and the
# flow's path through sign-off's startpoint is another path than its worst,
# that path is compared in its place, and the line names both.

proc fail {message} {
  puts "correlate: $message"
  puts "correlate: FAIL"
  exit 1
}

foreach name {ODB SIGNOFF} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}
set count [expr {[info exists ::env(COUNT)] ? $::env(COUNT) : 100}]
set limit 0.020
set scale [expr {[info exists ::env(SCALE)] ? $::env(SCALE) : 1.12}]
set root [file dirname [file dirname [file normalize [info script]]]]
set work [file join [expr {[info exists ::env(TMPDIR)] ? $::env(TMPDIR) : "/tmp"}] correlate_[pid]]
file mkdir $work

# sign-off's endpoint slacks at the slow corner
set modes {func mbist}
foreach mode $modes {
  set files [glob -nocomplain [file join $::env(SIGNOFF) timing $mode slow* sta.tsv]]
  if {[llength $files] != 1} {
    fail "no sign-off timing table for $mode at the slow corner under $::env(SIGNOFF)"
  }
  set file [open [lindex $files 0]]
  set rows 0
  while {[gets $file line] >= 0} {
    set fields [split $line \t]
    if {[lrange $fields 0 2] ne {slack max setup}} continue
    if {[llength $fields] < 6 || ![string is double -strict [lindex $fields 4]]} {
      fail "unparsed slack row in [lindex $files 0]: $line"
    }
    set pin [lindex $fields 5]
    set slack [lindex $fields 4]
    if {![info exists signoff($mode,$pin)] || $slack < $signoff($mode,$pin)} {
      set signoff($mode,$pin) $slack
      set signoff_start($mode,$pin) [lindex $fields 6]
    }
    incr rows
  }
  close $file
  if {$rows == 0} {
    fail "no setup rows for $mode in [lindex $files 0]"
  }
}

# the design with the flow's corners
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_lib $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
set srams {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist}
define_corners slow fast
read_liberty -corner slow $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty -corner fast $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
foreach sram $srams {
  read_liberty -corner slow $sram_lib/${sram}_slow_1p08V_125C.lib
  read_liberty -corner fast $sram_lib/${sram}_fast_1p32V_m55C.lib
}
read_db $::env(ODB)
if {[ord::get_db_block] eq "NULL"} {
  fail "$::env(ODB) holds no block"
}

# nominal extraction, then sign-off's capacitance scaling a corner
if {[info exists ::env(SPEF)]} {
  set nominal $::env(SPEF)
} else {
  set nominal $work/nominal.spef
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
  write_spef $nominal
}
set file [open $nominal]
set text [read $file]
close $file
foreach {corner factor} [list slow $scale fast [expr {2.0 - $scale}]] {
  if {![regsub -line {^\*C_UNIT 1 PF$} $text "*C_UNIT $factor PF" scaled]} {
    fail "no nominal capacitance unit in $nominal"
  }
  set file [open $work/$corner.spef w]
  puts -nonewline $file $scaled
  close $file
  read_spef -corner $corner $work/$corner.spef
}
unset text scaled

set ::clock_tree_built 1
set ::env(RODNA_ROOT) $root
source $root/constraints/rodna_dcd.sdc
set_propagated_clock [all_clocks]

# the flow's worst endpoints against sign-off's, per mode
set worst {}
foreach path_end [find_timing_paths -path_delay max -scenes slow -group_path_count $count \
    -endpoint_path_count 1 -sort_by_slack] {
  set end [get_full_name [$path_end pin]]
  # the path's pins run back from the endpoint to its source: a clock port
  # for a register's launch, else the data's input port
  set source [get_full_name [lindex [[$path_end path] pins] end]]
  lappend worst [list $end [sta::time_sta_ui [$path_end slack]] $source]
}

# The flow's constraints leave test_mode and scan_en free, which sign-off's
# modes hold by case analysis, so the flow's worst path to an endpoint can
# start where sign-off's cannot (pass-15: from port rst_core_n through the
# reset's test bypass, under set_max_delay -ignore_clock_latency, 1.6 ns
# below sign-off's path from the reset synchronizer). Such an endpoint is
# compared again on the flow's own path through sign-off's startpoint.
proc slack_through {start pin} {
  set from [expr {[string first / $start] >= 0 ? [get_pins -quiet $start] : [get_ports -quiet $start]}]
  if {$from eq ""} {
    return ""
  }
  set ends [find_timing_paths -path_delay max -scenes slow -through $from -to [get_pins $pin] \
    -group_path_count 1 -endpoint_path_count 1]
  if {![llength $ends]} {
    return ""
  }
  return [sta::time_sta_ui [[lindex $ends 0] slack]]
}
set worst [lrange [lsort -real -index 1 $worst] 0 [expr {$count - 1}]]
if {[llength $worst] < $count} {
  fail "the flow's timing gave [llength $worst] endpoints, not $count"
}
set outside 0
set unmatched 0
set largest 0.0
puts [format "%-60s %9s %9s %9s %9s" endpoint flow func mbist difference]
set retimed 0
foreach entry $worst {
  lassign $entry pin slack source
  set nearest ""
  set nearest_mode ""
  set values {}
  foreach mode $modes {
    if {[info exists signoff($mode,$pin)]} {
      set value $signoff($mode,$pin)
      lappend values [format %9.3f $value]
      if {$nearest eq "" || abs($value - $slack) < abs($nearest - $slack)} {
        set nearest $value
        set nearest_mode $mode
      }
    } else {
      lappend values [format %9s -]
    }
  }
  if {$nearest eq ""} {
    incr unmatched
    puts [format "%-60s %9.3f %s %9s" $pin $slack [join $values " "] "no match"]
    continue
  }
  set difference [expr {$slack - $nearest}]
  set note ""
  set signoff_startpoint $signoff_start($nearest_mode,$pin)
  # compared again only where the flow's path through sign-off's startpoint
  # is another path than the flow's worst
  if {abs($difference) > $limit} {
    set through [slack_through $signoff_startpoint $pin]
    if {$through ne "" && abs($through - $slack) > $limit} {
      set note [format " (the flow's worst path comes from %s; its path through sign-off's startpoint %s: %.3f)" $source $signoff_startpoint $through]
      set difference [expr {$through - $nearest}]
      incr retimed
    }
  }
  set largest [expr {max($largest, abs($difference))}]
  if {abs($difference) > $limit} {
    incr outside
  }
  puts [format "%-60s %9.3f %s %9.3f%s" $pin $slack [join $values " "] $difference $note]
}
file delete -force $work
puts [format "correlate: %d worst endpoints at the slow corner, largest difference %.3f ns, %d over %.3f ns, %d not in sign-off's tables, %d compared on sign-off's startpoint" \
  [llength $worst] $largest $outside $limit $unmatched $retimed]
if {$outside || $unmatched} {
  puts "correlate: FAIL"
  exit 1
}
puts "correlate: PASS"
