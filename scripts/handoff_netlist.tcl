#!/usr/bin/env tclsh
# usage, from the project's root:
#   HANDOFF_OUT=build/handoff HANDOFF_FINAL=results HANDOFF_SIGNOFF=build/signoff/rodna_dcd tclsh scripts/handoff_netlist.tcl
# Checks that the hand-off netlists and GDS are the ones that sign-off's lvs
# compared. Sign-off's lvs compares the GDS with the connections of the
# database that its layout step exported (layout/final.odb), and writes that
# database's netlists beside it (layout/final.v, without supplies and without
# cells that have no signal pin; layout/final.pg.v, with supplies):
#   rodna_dcd.v       must be layout/final.v less its antenna diodes (and any
#                     other cell of a physical class: fill, decap, tap, end cap)
#   rodna_dcd.phys.v  must be layout/final.pg.v plus the cells with no signal
#                     pin (fill, decap), statement for statement
#   rodna_dcd.gds     must be the flow's 6_final.gds, byte for byte
# Every statement of the four netlists must be a module, port, wire, assign or
# instance of a known cell; anything else fails.

source [file join [file dirname [info script]] handoff_common.tcl]
set ::handoff::name "handoff netlist"

# {master {class supply_only}} of every cell and macro in the kit's LEF files
proc ::handoff::masters {} {
  set files [list [file join [::handoff::platform] lef sg13g2_stdcell.lef]]
  foreach macro [::handoff::macros] {
    lappend files [file join $::env(PDK_ROOT) ihp-sg13g2 libs.ref sg13g2_sram lef $macro.lef]
  }
  set found {}
  foreach file $files {
    set handle [open [::handoff::need $file "cell LEF"]]
    set name ""
    set class ""
    set pin ""
    set signals 0
    while {[gets $handle line] >= 0} {
      if {[regexp {^\s*MACRO\s+(\S+)} $line -> name]} {
        set class ""
        set signals 0
      } elseif {$name ne "" && $pin eq "" && [regexp {^\s*CLASS\s+([^;]+?)\s*;} $line -> class]} {
      } elseif {$name ne "" && [regexp {^\s*PIN\s+(\S+)} $line -> pin]} {
        set use SIGNAL
      } elseif {$pin ne "" && [regexp {^\s*USE\s+(\S+)\s*;} $line -> use]} {
      } elseif {$pin ne "" && [regexp {^\s*END\s+(\S+)} $line -> end] && $end eq $pin} {
        if {$use ni {POWER GROUND}} {
          incr signals
        }
        set pin ""
      } elseif {$name ne "" && [regexp {^\s*END\s+(\S+)} $line -> end] && $end eq $name} {
        dict set found $name [list $class [expr {!$signals}]]
        set name ""
      }
    }
    close $handle
  }
  return $found
}

# the statements of a netlist, each one line, less the instances of the
# masters that drop says to leave out; {statements instances left_out}
proc ::handoff::statements {file masters drop} {
  set handle [open [::handoff::need $file "netlist"]]
  set kept {}
  set statement ""
  set number 0
  set first 0
  set instances 0
  set dropped 0
  while {[gets $handle line] >= 0} {
    incr number
    if {$statement eq ""} {
      if {[string trim $line] eq ""} continue
      set first $number
    }
    append statement [string trim $line] " "
    set text [string trim $statement]
    if {$text ne "endmodule" && [string index $text end] ne ";"} continue
    set statement ""
    set word [lindex [split $text " "] 0]
    if {$word in {module input output inout wire assign endmodule}} {
      lappend kept $text
      continue
    }
    if {![dict exists $masters $word]} {
      close $handle
      ::handoff::fail "$file:$first: cannot read the statement: [string range $text 0 120]"
    }
    if {![regexp {^\S+ \\?\S+\s+\(.*\);$} $text]} {
      close $handle
      ::handoff::fail "$file:$first: cannot read the instance: [string range $text 0 120]"
    }
    incr instances
    if {[apply $drop [dict get $masters $word]]} {
      incr dropped
      continue
    }
    lappend kept $text
  }
  close $handle
  if {$statement ne ""} {
    ::handoff::fail "$file: the last statement does not end"
  }
  if {[lindex $kept end] ne "endmodule"} {
    ::handoff::fail "$file does not end with endmodule"
  }
  return [list $kept $instances $dropped]
}

proc ::handoff::compare {what ours theirs} {
  if {[llength $ours] != [llength $theirs]} {
    set problem "[llength $ours] statements against [llength $theirs]"
  } else {
    set problem ""
  }
  foreach one $ours other $theirs {
    if {$one ne $other} {
      ::handoff::say "$what: first difference"
      ::handoff::say "  hand-off: [string range $one 0 160]"
      ::handoff::say "  sign-off: [string range $other 0 160]"
      ::handoff::fail "$what differ[expr {$problem eq "" ? "" : ", $problem"}]"
    }
  }
  if {$problem ne ""} {
    ::handoff::fail "$what differ: $problem"
  }
}

proc ::handoff::main {} {
  set signoff [::handoff::setting HANDOFF_SIGNOFF [file join $::handoff::root build/signoff/rodna_dcd]]
  set masters [::handoff::masters]
  set physical [list "CORE SPACER" "CORE WELLTAP" "CORE ANTENNACELL" "ENDCAP PRE" "ENDCAP POST" "ENDCAP TOPLEFT" \
                  "ENDCAP TOPRIGHT" "ENDCAP BOTTOMLEFT" "ENDCAP BOTTOMRIGHT"]
  set by_class [list {entry} [format {expr {[lindex $entry 0] in {%s}}} $physical]]
  set supply_only {{entry} { lindex $entry 1 }}
  set nothing {{entry} { return 0 }}

  # the GDS
  set gds [::handoff::need [::handoff::out rodna_dcd.gds] "GDS"]
  set flow [::handoff::need [file join [::handoff::final] 6_final.gds] "flow's GDS"]
  if {[file size $gds] != [file size $flow] || [catch {exec cmp -s $gds $flow}]} {
    ::handoff::fail "$gds is not the flow's $flow"
  }
  ::handoff::say "rodna_dcd.gds is $flow, [file size $gds] bytes"

  # the logic netlist against sign-off's, both without physical cells
  lassign [::handoff::statements [::handoff::out rodna_dcd.v] $masters $by_class] ours count dropped
  if {$dropped} {
    ::handoff::fail "rodna_dcd.v holds $dropped cells of a physical class"
  }
  lassign [::handoff::statements [file join $signoff layout final.v] $masters $by_class] theirs their_count their_dropped
  ::handoff::compare "rodna_dcd.v and sign-off's layout/final.v less $their_dropped physical cells" $ours $theirs
  ::handoff::say "rodna_dcd.v: $count instances, the same statements as sign-off's layout/final.v less its $their_dropped antenna diodes"

  # the physical netlist against sign-off's powered one, both without the cells
  # that have no signal pin
  lassign [::handoff::statements [::handoff::out rodna_dcd.phys.v] $masters $supply_only] ours count dropped
  lassign [::handoff::statements [file join $signoff layout final.pg.v] $masters $supply_only] theirs their_count their_dropped
  if {$their_dropped} {
    ::handoff::fail "sign-off's layout/final.pg.v holds $their_dropped cells without a signal pin"
  }
  ::handoff::compare "rodna_dcd.phys.v less its $dropped cells without a signal pin and sign-off's layout/final.pg.v" $ours $theirs
  ::handoff::say "rodna_dcd.phys.v: $count instances, sign-off's layout/final.pg.v and $dropped fill cells"
  ::handoff::finish PASS
}
::handoff::run
