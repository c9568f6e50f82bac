# usage, from the project's root:
#   ODB=6_final.odb SIGNOFF=build/signoff/rodna_dcd [SPEF=nominal.spef] [SCALE=1.12] \
#   openroad -exit -no_init -no_splash scripts/correlate.tcl
# Times the routed database as the flow's ECO does (both corners loaded, the
# flow's constraints, OpenRCX with sign-off's corner scaling) and compares the
# worst setup endpoints at the slow corner with sign-off's slack on the same
# endpoints in func and mbist.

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
  lappend worst [list [get_full_name [$path_end pin]] [sta::time_sta_ui [$path_end slack]]]
}
set worst [lrange [lsort -real -index 1 $worst] 0 [expr {$count - 1}]]
if {[llength $worst] < $count} {
  fail "the flow's timing gave [llength $worst] endpoints, not $count"
}
set outside 0
set unmatched 0
set largest 0.0
puts [format "%-60s %9s %9s %9s %9s" endpoint flow func mbist difference]
foreach entry $worst {
  lassign $entry pin slack
  set nearest ""
  set values {}
  foreach mode $modes {
    if {[info exists signoff($mode,$pin)]} {
      set value $signoff($mode,$pin)
      lappend values [format %9.3f $value]
      if {$nearest eq "" || abs($value - $slack) < abs($nearest - $slack)} {
        set nearest $value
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
  set largest [expr {max($largest, abs($difference))}]
  if {abs($difference) > $limit} {
    incr outside
  }
  puts [format "%-60s %9.3f %s %9.3f" $pin $slack [join $values " "] $difference]
}
file delete -force $work
puts [format "correlate: %d worst endpoints at the slow corner, largest difference %.3f ns, %d over %.3f ns, %d not in sign-off's tables" \
  [llength $worst] $largest $outside $limit $unmatched]
if {$outside || $unmatched} {
  puts "correlate: FAIL"
  exit 1
}
puts "correlate: PASS"
