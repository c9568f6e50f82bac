#!/usr/bin/env tclsh
# usage, from the project's root:
#   HANDOFF_RAW=raw.lib HANDOFF_PORTS=ports.tsv HANDOFF_LIB=out.lib HANDOFF_LEF=rodna_dcd.lef tclsh scripts/handoff_patch.tcl
# writes HANDOFF_LIB and, beside it, its early companion (.early.lib).
# write_timing_model leaves set_timing_derate out of its own search, so its
# model is nominal. This carries the SDC's derates into it, arc by arc, from the
# block's STA at its ports (handoff_ports.tcl, with and without the derates):
#   setup and hold   + (derated value - value without derates)
#   clock-to-output  + (latest derated arrival - latest arrival without derates)
#   clock insertion  max times the late factor, min times the early one
# and it turns the supply pins, which the model lists as inputs, into pg_pins.
# A Liberty arc has one clock-to-output. The model's is the latest; the early
# companion, a library of its own to be read with -min, holds the earliest
# (its tables moved by earliest derated minus latest arrival without derates), and is
# otherwise the same.
# Every line of the model must be of a form that is read here.

source [file join [file dirname [info script]] handoff_common.tcl]
set ::handoff::name "handoff patch"

# the supply pins of the LEF abstract: {name POWER|GROUND}
proc ::handoff::lef_supplies {file} {
  set handle [open [::handoff::need $file "LEF abstract"]]
  set lines [split [read $handle] \n]
  close $handle
  set found {}
  set pin ""
  foreach line $lines {
    if {[regexp {^\s*PIN (\S+)\s*$} $line -> pin]} continue
    if {[regexp {^\s*END (\S+)\s*$} $line -> name] && $name eq $pin} {
      set pin ""
    } elseif {$pin ne "" && [regexp {^\s*USE (POWER|GROUND) ;\s*$} $line -> use]} {
      dict set found $pin $use
    }
  }
  return $found
}

proc ::handoff::main {} {
  set raw [::handoff::need [::handoff::setting HANDOFF_RAW] "model from write_timing_model"]
  set ports [::handoff::read_ports [::handoff::setting HANDOFF_PORTS]]
  set target [::handoff::setting HANDOFF_LIB]
  if {$target eq ""} {
    ::handoff::fail "HANDOFF_LIB names no file"
  }
  set supplies [::handoff::lef_supplies [::handoff::setting HANDOFF_LEF]]
  if {[lsort [dict values $supplies]] ne {GROUND POWER}} {
    ::handoff::fail "the LEF abstract has no POWER and GROUND pin"
  }
  set early [dict get $ports head early]
  set late [dict get $ports head late]

  set handle [open $raw]
  set lines [split [string trimright [read $handle] \n] \n]
  close $handle

  set early_target [file rootname $target].early.lib
  set early_lines {}
  set out [list "/* rodna_dcd, mode [dict get $ports head mode], corner [dict get $ports head corner]: OpenSTA write_timing_model," \
    "   with the SDC's derates (early $early, late $late) carried in by scripts/handoff_patch.tcl */"]
  set stack {}
  set timing {}
  set used {}
  set skip 0
  set number 0
  set counts [dict create setup 0 hold 0 output 0 insertion 0 supply 0]
  foreach line $lines {
    incr number
    set text [string trim $line]
    if {$skip} {
      # the body of a supply pin, replaced whole
      if {$text eq "\}"} {
        set skip 0
        set stack [lrange $stack 0 end-1]
      } elseif {![regexp {^(direction|capacitance)\s*:\s*[^;]+;$} $text]} {
        ::handoff::fail "$raw:$number: a supply pin holds more than direction and capacitance: $text"
      }
      continue
    }
    if {$text eq ""} {
      lappend out $line
      continue
    }
    if {[regexp {^(\w+)\s*\(([^()]*)\)\s*\{$} $text -> group argument]} {
      set argument [string trim $argument \"]
      if {$group eq "pin" && [dict exists $supplies $argument]} {
        set kind [expr {[dict get $supplies $argument] eq "POWER" ? "primary_power" : "primary_ground"}]
        lappend out "    pg_pin(\"$argument\") \{" "      pg_type : $kind;" "      voltage_name : \"$argument\";" "    \}"
        lappend stack [list $group $argument]
        set skip 1
        dict incr counts supply
        continue
      }
      lappend stack [list $group $argument]
      if {$group eq "timing"} {
        set timing {}
      }
      lappend out $line
      continue
    }
    if {$text eq "\}"} {
      if {![llength $stack]} {
        ::handoff::fail "$raw:$number: a brace closes no group"
      }
      set stack [lrange $stack 0 end-1]
      lappend out $line
      continue
    }
    if {[regexp {^(\w+)\s*:\s*([^;]*?)\s*;?$} $text -> key value]} {
      if {[lindex $stack end 0] eq "timing"} {
        dict set timing $key [string trim $value \"]
      }
      if {$key eq "comment" && [llength $stack] == 1} {
        set line "  comment : \"rodna_dcd timing model, mode [dict get $ports head mode], corner [dict get $ports head corner], derated\";"
      }
      lappend out $line
      if {$key eq "nom_voltage" && [llength $stack] == 1} {
        foreach {name use} $supplies {
          lappend out "  voltage_map($name, [expr {$use eq "POWER" ? $value : "0.0"}]);"
        }
      }
      continue
    }
    if {[regexp {^values\s*\(\s*"([^"]*)"\s*\)\s*;$} $text -> numbers]} {
      set table [lindex $stack end 0]
      set pin ""
      foreach group $stack {
        if {[lindex $group 0] eq "pin"} {
          set pin [lindex $group 1]
        }
      }
      if {$pin eq "" || [lindex $stack end-1 0] ne "timing" || ![dict exists $timing timing_type]} {
        ::handoff::fail "$raw:$number: a table outside a pin's timing group: $text"
      }
      set type [dict get $timing timing_type]
      set related [expr {[dict exists $timing related_pin] ? [dict get $timing related_pin] : ""}]
      set add 0.0
      set scale 1.0
      if {[regexp {^(setup|hold)_(rising|falling)$} $type -> kind edge] && $table in {rise_constraint fall_constraint}} {
        set rf [expr {$table eq "rise_constraint" ? "rise" : "fall"}]
        set key [list $pin $related $rf [expr {$edge eq "rising" ? "rise" : "fall"}] $kind]
        if {![dict exists $ports in $key]} {
          ::handoff::fail "$raw:$number: the block's STA has no $kind of $pin to $related ($rf input, $edge edge)"
        }
        lassign [dict get $ports in $key] value data latency margin endpoint nominal
        set add [expr {$value - $nominal}]
        dict set used in $key 1
        dict incr counts $kind
      } elseif {[regexp {^(rising|falling)_edge$} $type -> edge] && $table in {cell_rise cell_fall}} {
        set key [list $pin $related [expr {$edge eq "rising" ? "rise" : "fall"}] [expr {$table eq "cell_rise" ? "rise" : "fall"}]]
        if {![dict exists $ports out $key]} {
          ::handoff::fail "$raw:$number: the block's STA has no arrival at $pin from $related ($edge edge, $table)"
        }
        lassign [dict get $ports out $key] arrival earliest nominal
        if {![string is double -strict $earliest]} {
          ::handoff::fail "$raw:$number: the block's STA has no earliest arrival at $pin from $related"
        }
        set add [expr {$arrival - $nominal}]
        set add_early [expr {$earliest - $nominal}]
        dict set used out $key 1
        dict incr counts output
      } elseif {[regexp {^(min|max)_clock_tree_path$} $type -> side] && $table in {cell_rise cell_fall}} {
        set scale [expr {$side eq "max" ? $late : $early}]
        dict incr counts insertion
      } elseif {$table in {rise_transition fall_transition}} {
        # a derate changes no slew
      } else {
        ::handoff::fail "$raw:$number: a $table table of a $type arc, which is not carried here"
      }
      set items {}
      set items_early {}
      foreach item [split $numbers ,] {
        set item [string trim $item]
        if {![string is double -strict $item]} {
          ::handoff::fail "$raw:$number: '$item' is no number: $text"
        }
        lappend items [format %.5f [expr {$item * $scale + $add}]]
        if {[info exists add_early]} {
          lappend items_early [format %.5f [expr {$item + $add_early}]]
        }
      }
      if {[info exists add_early]} {
        regsub {"[^"]*"} $line "\"[join $items_early ,]\"" early_line
        dict set early_lines [llength $out] $early_line
        unset add_early
      }
      regsub {"[^"]*"} $line "\"[join $items ,]\"" line
      lappend out $line
      continue
    }
    if {[regexp {^\w+\s*\(.*\)\s*;$} $text]} {
      # index_1, capacitive_load_unit, library_features and the like
      lappend out $line
      continue
    }
    ::handoff::fail "$raw:$number: cannot read the line: $text"
  }
  if {[llength $stack]} {
    ::handoff::fail "$raw: [llength $stack] groups are not closed"
  }
  # every port value of the block has its arc
  foreach kind {in out} {
    dict for {key value} [dict get $ports $kind] {
      if {![dict exists $used $kind $key]} {
        ::handoff::fail "the model has no arc for the block's [expr {$kind eq "in" ? [lindex $key 4] : "clock-to-output"}] value [join $key { }]"
      }
    }
  }
  if {[dict get $counts supply] != [dict size $supplies]} {
    ::handoff::fail "the model lists [dict get $counts supply] of the [dict size $supplies] supply pins"
  }
  set handle [open $target w]
  puts $handle [join $out \n]
  close $handle
  # the early companion: its own library name, and the earliest clock-to-output
  set library [dict get $ports head mode]_[dict get $ports head corner]
  set at 0
  set handle [open $early_target w]
  foreach line $out {
    if {[dict exists $early_lines $at]} {
      set line [dict get $early_lines $at]
    } elseif {[regexp {^library \((\S+)\) \{$} $line -> name]} {
      set line "library (${name}_early) \{"
    } elseif {[regexp {^  comment : } $line]} {
      set line [string map {", derated\"" ", derated, earliest clock-to-output: read with -min\""} $line]
    } elseif {$at == 1} {
      set line "   with the SDC's derates carried in; the earliest clock-to-output of each arc, for read_liberty -min */"
    }
    puts $handle $line
    incr at
  }
  close $handle
  ::handoff::say "[dict get $counts setup] setup, [dict get $counts hold] hold, [dict get $counts output] output and [dict get $counts insertion] insertion tables derated, [dict get $counts supply] supply pins; wrote $target and $early_target"
  ::handoff::finish PASS
}
::handoff::run
