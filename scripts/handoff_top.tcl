# A one-instance top of the hand-off views, as chip integration reads them:
# the kit's technology and cell LEF, the block's LEF abstract, the corner's
# cell Liberty and the block's timing model, and a netlist 'rodna_top' that
# holds one rodna_dcd, u_dcd, with a top port for each of its signal pins.
# Sourced by handoff_load.tcl and handoff_agree.tcl; openroad only.

namespace eval ::handoff::top {}

# reads the views and links the top; returns the block's master. libs is a
# list of {file read_liberty_options}.
proc ::handoff::top::load {lef libs netlist} {
  foreach file [concat [::handoff::tech_lefs] [list $lef]] {
    if {[catch {read_lef $file} message]} {
      ::handoff::fail "cannot read $file: $message"
    }
  }
  set master [[ord::get_db] findMaster $::handoff::top]
  if {$master eq "NULL"} {
    ::handoff::fail "$lef defines no macro $::handoff::top"
  }
  foreach lib $libs {
    lassign $lib file options
    if {[catch {read_liberty {*}$options $file} message]} {
      ::handoff::fail "cannot read $file: $message"
    }
  }

  # the top's ports, buses as the LEF's bits give them
  set buses {}
  set singles {}
  foreach pin [$master getMTerms] {
    if {[$pin getSigType] in {POWER GROUND}} continue
    set name [$pin getName]
    set way [string tolower [$pin getIoType]]
    if {$way ni {input output inout}} {
      ::handoff::fail "pin $name of the abstract has the direction $way"
    }
    if {[regexp {^(\w+)\[([0-9]+)\]$} $name -> bus bit]} {
      dict lappend buses $bus $bit
      dict set ways $bus $way
    } elseif {[regexp {^\w+$} $name]} {
      lappend singles $name
      dict set ways $name $way
    } else {
      ::handoff::fail "pin name '$name' of the abstract is neither a name nor a bus bit"
    }
  }
  set declarations {}
  set connections {}
  foreach name [lsort $singles] {
    lappend declarations "  [dict get $ways $name] $name;"
    lappend connections ".$name\($name\)"
  }
  foreach bus [lsort [dict keys $buses]] {
    set bits [lsort -integer [dict get $buses $bus]]
    set low [lindex $bits 0]
    set high [lindex $bits end]
    if {[llength $bits] != $high - $low + 1} {
      ::handoff::fail "bus $bus of the abstract has gaps"
    }
    lappend declarations "  [dict get $ways $bus] \[$high:$low\] $bus;"
    lappend connections ".$bus\($bus\)"
  }
  set names [concat [lsort $singles] [lsort [dict keys $buses]]]
  set handle [open $netlist w]
  puts $handle "// one rodna_dcd, for the hand-off checks"
  puts $handle "module rodna_top ([join $names {, }]);"
  puts $handle [join $declarations \n]
  puts $handle "  $::handoff::top u_dcd ([join $connections {, }]);"
  puts $handle "endmodule"
  close $handle
  if {[catch {read_verilog $netlist; link_design rodna_top} message]} {
    ::handoff::fail "cannot link $netlist: $message"
  }
  return $master
}

# the block's library cell, which must be the model's
proc ::handoff::top::cell {} {
  set instance [sta::find_instance u_dcd]
  if {$instance eq "NULL" || [$instance liberty_cell] eq "NULL"} {
    ::handoff::fail "u_dcd has no Liberty cell: the model did not load"
  }
  return [$instance liberty_cell]
}
