# usage: tclsh scripts/sram_lead_needs.tcl [SIGNOFF_FOLDER [CLOCK_TREE_LOG]]
# (defaults build/signoff/rodna_dcd and build/phys/clock_tree.log)
# What each SRAM clock pin's lead could be, as the macros' timing sets it:
# from sign-off's endpoint tables (timing/MODE/CORNER/sta.tsv) it takes, for
# each macro, the worst setup slack of its read paths (startpoint A_DOUT), the
# worst setup slack at its inputs, and the worst hold slack at its inputs,
# A_CLK's pins in func and A_BIST_CLK's in mbist; from the clock-tree check's
# log it takes each pin's lead at the slow corner. Moving a pin's clock earlier
# (a larger lead) gives its read paths and its input hold that much more
# slack and takes it from its input setup, so to first order (the derate on
# the changed clock path left out) the lead may lie between
#   lead - min(read setup slack, input hold slack at the slow corner)  and
#   lead + input setup slack,
# all at the slow corner; and hold at the fast corner bounds it from below
# too, where a lead is about k = (fast mean insertion / slow mean insertion) of
# its slow figure (the means from the check's two sessions), so the fast
# input hold slack counts as that slack / k in slow-corner lead. It judges
# nothing: it reads figures for the specification's derivation of the window.

set root [file dirname [file dirname [file normalize [info script]]]]
set signoff [expr {[llength $argv] > 0 ? [lindex $argv 0] : [file join $root build signoff rodna_dcd]}]
set tree_log [expr {[llength $argv] > 1 ? [lindex $argv 1] : [file join $root build phys clock_tree.log]}]

proc stop {message} {
  puts "sram_lead_needs: FAIL $message"
  exit 2
}

set macros {cq_0 cq_1 cq_2 cq_3 hv os_0 os_1 wc_c_b wc_c_f wc_y0_b wc_y0_f wc_y1_b wc_y1_f}
set ports {func A_CLK mbist A_BIST_CLK}

# leads at the slow corner from the clock-tree check: "  lead MACRO PORT X ns (core tree)"
if {![file readable $tree_log]} {
  stop "cannot read $tree_log"
}
set file [open $tree_log]
set leads [dict create]
set means {}
set current ""
while {[gets $file line] >= 0} {
  if {[regexp {^\s*lead\s+(\S+)\s+(\S+)\s+(-?[0-9.]+) ns} $line -> macro port lead]} {
    if {![dict exists $leads $macro,$port]} {
      dict set leads $macro,$port $lead
    }
  } elseif {[regexp {FAIL (\S+) (A_CLK|A_BIST_CLK) lead (-?[0-9.]+) ns} $line -> macro port lead]} {
    if {![dict exists $leads $macro,$port]} {
      dict set leads $macro,$port $lead
    }
  } elseif {[regexp {^(core|fabric) tree:} $line -> tree]} {
    set current $tree
  } elseif {[regexp {insertion delay min [0-9.]+ mean ([0-9.]+)} $line -> mean] && $current eq "core"} {
    lappend means $mean
  }
}
close $file
if {[dict size $leads] != 26} {
  stop "$tree_log gives [dict size $leads] of 26 SRAM clock leads"
}

# worst slacks by macro from one table: read setup, input setup, input hold
proc table {mode corner} {
  set files [glob -nocomplain [file join $::signoff timing $mode ${corner}* sta.tsv]]
  if {[llength $files] != 1} {
    stop "no sign-off table for $mode at the $corner corner under $::signoff"
  }
  set worst [dict create]
  set file [open [lindex $files 0]]
  set rows 0
  while {[gets $file line] >= 0} {
    set fields [split $line \t]
    if {[lindex $fields 0] ne "slack"} continue
    lassign $fields - minmax kind - slack endpoint startpoint
    if {$kind ni {setup hold}} continue
    if {![string is double -strict $slack]} {
      stop "unparsed slack row in [lindex $files 0]: $line"
    }
    incr rows
    set keys {}
    if {[regexp {^([a-z0-9_]+)\.u_macro/(A_\S+)$} $endpoint -> macro pin]} {
      lappend keys $macro,[expr {[string match A_BIST_* $pin] ? "bist" : "user"}],in_$kind
    }
    if {$kind eq "setup" && [regexp {^([a-z0-9_]+)\.u_macro/A_DOUT} $startpoint -> macro]} {
      lappend keys $macro,read
    }
    foreach key $keys {
      if {![dict exists $worst $key] || $slack < [dict get $worst $key]} {
        dict set worst $key $slack
      }
    }
  }
  close $file
  if {$rows == 0} {
    stop "no slack rows in [lindex $files 0]"
  }
  return $worst
}

if {[llength $means] < 2} {
  stop "$tree_log does not give both sessions' mean insertion"
}
set ratio [expr {[lindex $means 1] / [lindex $means 0]}]

proc pick {table key} {
  if {[dict exists $table $key]} {
    return [dict get $table $key]
  }
  return ""
}

proc show {value} {
  if {$value eq ""} {
    return "     -"
  }
  return [format "%6.3f" $value]
}

puts "SRAM clock leads and what the macros' timing leaves them (ns, slow corner unless said)"
puts [format "%-8s %-11s %6s %7s %7s %7s %7s  %-15s" macro pin lead read in_su in_ho in_hoF "lead may lie in"]
set all_low {}
set all_high {}
foreach {mode port} $ports {
  set slow [table $mode slow]
  set fast [table $mode fast]
  set side [expr {$port eq "A_CLK" ? "user" : "bist"}]
  foreach macro $macros {
    set lead [dict get $leads $macro,$port]
    set read [pick $slow $macro,read]
    set in_setup [pick $slow $macro,$side,in_setup]
    set in_hold [pick $slow $macro,$side,in_hold]
    set in_hold_fast [pick $fast $macro,$side,in_hold]
    set down {}
    foreach value [list $read $in_hold] {
      if {$value ne ""} {
        lappend down $value
      }
    }
    if {$in_hold_fast ne ""} {
      lappend down [expr {$in_hold_fast / $ratio}]
    }
    set low [expr {[llength $down] ? $lead - [tcl::mathfunc::min {*}$down] : ""}]
    set high [expr {$in_setup ne "" ? $lead + $in_setup : ""}]
    if {$low ne ""} {
      lappend all_low $low
    }
    if {$high ne ""} {
      lappend all_high $high
    }
    puts [format "%-8s %-11s %6.3f %7s %7s %7s %7s  %s to %s" $macro $port $lead [show $read] [show $in_setup] \
      [show $in_hold] [show $in_hold_fast] [show $low] [show $high]]
  }
}
if {![llength $all_low] || ![llength $all_high]} {
  stop "no macro path found in the tables"
}
puts [format "every pin: the lead may lie between %.3f ns (the highest lower bound) and %.3f ns (the lowest upper bound)" \
  [tcl::mathfunc::max {*}$all_low] [tcl::mathfunc::min {*}$all_high]]
puts [format "core tree mean insertion %.3f ns (slow) and %.3f ns (fast): fast hold counts at 1/%.3f" \
  [lindex $means 0] [lindex $means 1] $ratio]
puts "sram_lead_needs: done"
