# usage, from the project's root:
#   HANDOFF_MODE=func HANDOFF_CORNER=slow_1p08V_125C HANDOFF_OUT=build/handoff \
#     openroad -exit -no_init -no_splash scripts/handoff_load.tcl
# Checks that the LEF abstract and the timing model (with its early
# companion) load beside the kit's technology LEF, cell LEF and Liberty, and
# link in a one-instance top. The abstract must be a block the size of the
# design with an obstruction on every routing layer and HANDOFF_SUPPLY_PINS (6)
# TopMetal2 pins on each of VDD (power) and VSS (ground); its signal pins, the
# model's pins and the ports of the hand-off netlist must be the same names
# with the same directions. Prints each port's arcs.

source [file join [file dirname [info script]] handoff_common.tcl]
source [file join [file dirname [info script]] handoff_top.tcl]

# the ports of the netlist's module: {name direction}, bits by name
proc ::handoff::netlist_ports {file} {
  set handle [open [::handoff::need $file "netlist"]]
  set found {}
  set inside 0
  set number 0
  while {[gets $handle line] >= 0} {
    incr number
    if {[regexp {^module (\S+) \(} $line -> module]} {
      if {$module ne $::handoff::top} {
        close $handle
        ::handoff::fail "$file:$number: the first module is $module"
      }
      set inside 1
      continue
    }
    if {!$inside} continue
    if {[regexp {^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?([A-Za-z_]\w*)\s*;\s*$} $line -> way high low name]} {
      if {$high eq ""} {
        dict set found $name $way
      } else {
        for {set bit [expr {min($high, $low)}]} {$bit <= max($high, $low)} {incr bit} {
          dict set found "$name\[$bit\]" $way
        }
      }
    } elseif {[regexp {^\s*(wire|[A-Za-z_]\w*\s+\S+\s*\()} $line]} {
      # the declarations end where the wires and instances begin
      break
    } elseif {[regexp {^\s+\S+[,)]\s*;?$} $line] || [string trim $line] eq ""} {
      # the port list of the module line
    } else {
      close $handle
      ::handoff::fail "$file:$number: cannot read the line: $line"
    }
  }
  close $handle
  if {![dict size $found]} {
    ::handoff::fail "$file declares no port of $::handoff::top"
  }
  return $found
}

proc ::handoff::main {} {
  set mode [::handoff::setting HANDOFF_MODE]
  set corner [::handoff::setting HANDOFF_CORNER]
  set ::handoff::name "handoff load $mode $corner"
  set supply_pins [::handoff::setting HANDOFF_SUPPLY_PINS 6]
  set lef [::handoff::need [::handoff::out rodna_dcd.lef] "LEF abstract"]
  set lib [::handoff::need [::handoff::out lib rodna_dcd_${mode}_$corner.lib] "timing model"]
  set early_lib [::handoff::need [::handoff::out lib rodna_dcd_${mode}_$corner.early.lib] "early timing model"]
  set netlist_ports [::handoff::netlist_ports [::handoff::out rodna_dcd.v]]
  file mkdir [::handoff::out check]
  set problems {}

  suppress_message STA 1212
  set libs [lmap file [::handoff::libs $corner 0] { list $file {} }]
  lappend libs [list $lib -max] [list $early_lib -min]
  set master [::handoff::top::load $lef $libs [::handoff::out check load.$mode.$corner.v]]
  set cell [::handoff::top::cell]
  ::handoff::say "read [join [concat [::handoff::tech_lefs] [list $lef] [lmap lib $libs { lindex $lib 0 }]] {, }]"

  # the abstract
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set width [expr {[$master getWidth] / double($dbu)}]
  set height [expr {[$master getHeight] / double($dbu)}]
  if {[$master getType] ne "BLOCK"} {
    lappend problems "the abstract's class is [$master getType], not BLOCK"
  }
  ::handoff::say [format "abstract %s, %.2f x %.2f um, %d pins" [$master getType] $width $height [llength [$master getMTerms]]]
  set covered {}
  foreach box [$master getObstructions] {
    dict set covered [[$box getTechLayer] getName] 1
  }
  foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] eq "ROUTING" && ![dict exists $covered [$layer getName]]} {
      lappend problems "no obstruction on [$layer getName]"
    }
  }
  foreach {net use} {VDD POWER VSS GROUND} {
    set pin [$master findMTerm $net]
    if {$pin eq "NULL"} {
      lappend problems "the abstract has no pin $net"
      continue
    }
    if {[$pin getSigType] ne $use} {
      lappend problems "$net is [$pin getSigType], not $use"
    }
    set count 0
    foreach mpin [$pin getMPins] {
      foreach box [$mpin getGeometry] {
        set layer [[$box getTechLayer] getName]
        if {$layer ne "TopMetal2"} {
          lappend problems "$net has a shape on $layer"
          continue
        }
        if {[$box xMin] < 0 || [$box yMin] < 0 || [$box xMax] > [$master getWidth] || [$box yMax] > [$master getHeight]} {
          lappend problems "$net has a pin outside the outline"
        }
        incr count
      }
    }
    ::handoff::say "$net: $use, $count TopMetal2 pins"
    if {$count != $supply_pins} {
      lappend problems "$net has $count TopMetal2 pins, not $supply_pins"
    }
  }

  # the same signal pins in the abstract, the model and the netlist
  set lef_pins {}
  foreach pin [$master getMTerms] {
    if {[$pin getSigType] in {POWER GROUND}} continue
    dict set lef_pins [$pin getName] [string tolower [$pin getIoType]]
  }
  set lib_pins {}
  set iterator [$cell liberty_port_iterator]
  while {[$iterator has_next]} {
    set port [$iterator next]
    if {[$port is_bus] || [$port is_bundle]} {
      set members [$port member_iterator]
      while {[$members has_next]} {
        set member [$members next]
        dict set lib_pins [$member name] [sta::liberty_port_direction $member]
      }
      $members finish
    } elseif {![$port is_pwr_gnd]} {
      dict set lib_pins [$port name] [sta::liberty_port_direction $port]
    }
  }
  $iterator finish
  foreach {one other what} [list $lef_pins $lib_pins "the model" $lef_pins $netlist_ports "the netlist" \
                              $lib_pins $lef_pins "the abstract" $netlist_ports $lef_pins "the abstract"] {
    set missing {}
    dict for {name way} $one {
      if {![dict exists $other $name]} {
        lappend missing $name
      } elseif {[dict get $other $name] ne $way} {
        lappend problems "$name is $way in one view and [dict get $other $name] in $what"
      }
    }
    if {[llength $missing]} {
      lappend problems "[llength $missing] pins are missing from $what: [join [lrange $missing 0 4] {, }]"
    }
  }
  ::handoff::say "[dict size $lef_pins] signal pins in the abstract, [dict size $lib_pins] in the model, [dict size $netlist_ports] in the netlist"

  # the instance is linked to the model, pin by pin
  set instance [sta::find_instance u_dcd]
  set unlinked 0
  set pins [$instance pin_iterator]
  while {[$pins has_next]} {
    set pin [$pins next]
    if {[$pin liberty_port] eq "NULL"} {
      incr unlinked
    }
  }
  $pins finish
  if {$unlinked} {
    lappend problems "$unlinked pins of u_dcd have no port in the model"
  }

  # each port's arcs
  set arcs {}
  foreach arc_set [$cell timing_arc_sets] {
    set to [[$arc_set to] bus_name]
    set from [expr {[$arc_set from] eq "NULL" ? "-" : [[$arc_set from] bus_name]}]
    dict lappend arcs $to "[$arc_set role] from $from"
  }
  set report [::handoff::out check arcs.$mode.$corner.txt]
  set handle [open $report w]
  set without {}
  foreach name [lsort -dictionary [dict keys $lib_pins]] {
    set kinds [expr {[dict exists $arcs $name] ? [lsort -unique [dict get $arcs $name]] : {}}]
    puts $handle "$name ([dict get $lib_pins $name]): [expr {[llength $kinds] ? [join $kinds {; }] : {no arc}}]"
    if {![llength $kinds]} {
      lappend without $name
    }
  }
  close $handle
  set total 0
  dict for {name kinds} $arcs {
    incr total [llength $kinds]
  }
  ::handoff::say "$total arcs on [dict size $arcs] pins, each port's in $report"
  foreach name {clk_core clk_fab tck ed_valid ed_ready de_in[0] de_out[0] tdo trst_n} {
    if {[dict exists $lib_pins $name]} {
      set kinds [expr {[dict exists $arcs $name] ? [lsort -unique [dict get $arcs $name]] : {}}]
      ::handoff::say "  $name: [expr {[llength $kinds] ? [join $kinds {; }] : {no arc}}]"
    }
  }
  ::handoff::say "[llength $without] pins without an arc: [join $without {, }]"
  if {!$total} {
    lappend problems "the model has no arc"
  }

  foreach problem $problems {
    ::handoff::say "  $problem"
  }
  if {[llength $problems]} {
    ::handoff::fail "[llength $problems] problems with the views"
  }
  ::handoff::finish PASS
}
::handoff::run
