#!/usr/bin/env tclsh
# usage, from the project's root:
#   HANDOFF_MODEL_MODES="func mbist" HANDOFF_OUT=build/handoff tclsh scripts/handoff_modes.tcl
#   tclsh scripts/handoff_modes.tcl list      prints the modes of the sign-off configuration
# The first of HANDOFF_MODEL_MODES is always delivered. Each other mode is
# delivered only where its timing model, at any corner, differs from the first
# one's: in any arc or pin, or in a number by more than 1 ps (or 0.001 pF).
# Writes model/modes.txt, one delivered mode a line.

source [file join [file dirname [info script]] handoff_common.tcl]
set ::handoff::name "handoff modes"

proc ::handoff::lines {file} {
  set handle [open [::handoff::need $file "timing model"]]
  set lines [split [string trimright [read $handle] \n] \n]
  close $handle
  # the library's name holds the mode
  return [lrange $lines 1 end]
}

# the first difference between two models, or ""
proc ::handoff::difference {one other} {
  set lines [lines $one]
  set others [lines $other]
  if {[llength $lines] != [llength $others]} {
    return "[llength $lines] and [llength $others] lines"
  }
  set pattern {-?[0-9]+\.?[0-9]*(?:[eE][-+]?[0-9]+)?}
  foreach line $lines second $others {
    if {$line eq $second} continue
    if {[regsub -all $pattern $line N] ne [regsub -all $pattern $second N]} {
      return "'[string trim $line]' against '[string trim $second]'"
    }
    foreach a [regexp -all -inline $pattern $line] b [regexp -all -inline $pattern $second] {
      if {abs($a - $b) > 0.001} {
        return "'[string trim $line]' against '[string trim $second]'"
      }
    }
  }
  return ""
}

proc ::handoff::main {} {
  if {[lindex $::argv 0] eq "list"} {
    puts [join [::handoff::modes] " "]
    exit 0
  }
  set modes [::handoff::setting HANDOFF_MODEL_MODES func]
  set known [::handoff::modes]
  foreach mode $modes {
    if {$mode ni $known} {
      ::handoff::fail "$mode is none of the modes [join $known {, }]"
    }
  }
  set first [lindex $modes 0]
  set delivered [list $first]
  foreach mode [lrange $modes 1 end] {
    set reasons {}
    dict for {corner fields} $::handoff::corners {
      set found [::handoff::difference [::handoff::out model rodna_dcd_${first}_$corner.raw.lib] \
                   [::handoff::out model rodna_dcd_${mode}_$corner.raw.lib]]
      if {$found ne ""} {
        lappend reasons "$corner: $found"
      }
    }
    if {[llength $reasons]} {
      lappend delivered $mode
      ::handoff::say "$mode differs from $first at its ports ([lindex $reasons 0]), so its models are delivered"
    } else {
      ::handoff::say "$mode has the port timing of $first at every corner, so its models are not delivered"
    }
  }
  set handle [open [::handoff::out model modes.txt] w]
  puts $handle [join $delivered \n]
  close $handle
  ::handoff::say "models delivered for [join $delivered {, }]"
  ::handoff::finish PASS
}
::handoff::run
